# Tools that the checks need

for tool in gatesyn laypnr eqcheck poppy; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
