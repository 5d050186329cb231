# Layout tool settings of its own

# Stop the repairs that buffer nets against crosstalk
# No limit of the specification asks for them, and their buffers take room from the crowded
# line-bank channels.
set_signoff_parts -noise_cures 0
