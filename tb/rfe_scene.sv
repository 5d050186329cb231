// Thunderbird-RFE test scene

package rfe_scene_pkg;

  import rfe_model_pkg::*;

  localparam int COMPONENTS = 6;
  localparam real PI = 3.14159265358979;
  localparam real BELT_LEVEL = 2600.0;
  localparam real PRODUCT_LEVEL = 900.0;
  localparam real EDGE_RAMP = 24.0;
  localparam real STRIPE_RAMP = 4.0;
  localparam int WALK_BINS = 7;
  localparam real WALK_BELT = 3000.0;
  localparam int WALK_PRODUCT = 100;

  // State of the scene generator
  int unsigned draw_state = 32'h2545_F491;

  // Seed the scene generator from the run's seed
  function automatic void scene_seed(int seed);
    draw_state = (32'(seed) * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (draw_state == 0)
      draw_state = 32'h2545_F491;
  endfunction

  // Draw the next 32-bit value (xorshift)
  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  typedef struct {
    real across;
    real along;
    real half_width;
    real half_length;
    bit wedge;
  } product_t;

  typedef struct {
    real across;
    real along;
    real half_width;
    real half_length;
    real level;
  } dark_product_t;

  // Cubic convolution weight (a = -0.5)
  function automatic real cubic(real t);
    real a;

    a = -0.5;
    if (t < 0)
      t = -t;
    if (t <= 1.0)
      return (a + 2.0) * t * t * t - (a + 3.0) * t * t + 1.0;
    if (t < 2.0)
      return a * t * t * t - 5.0 * a * t * t + 8.0 * a * t - 4.0 * a;
    return 0.0;
  endfunction

  // Taps word of phase p, signed 10-bit with 8 fraction bits summing to 256
  function automatic logic [63:0] taps_word(int phase);
    real fraction;
    int value[4];
    int sum;
    int largest;
    logic [63:0] word;

    fraction = phase / 32.0;
    value[0] = $rtoi($floor(cubic(fraction + 1.0) * 256.0 + 0.5));
    value[1] = $rtoi($floor(cubic(fraction) * 256.0 + 0.5));
    value[2] = $rtoi($floor(cubic(1.0 - fraction) * 256.0 + 0.5));
    value[3] = $rtoi($floor(cubic(2.0 - fraction) * 256.0 + 0.5));

    // put the rounding remainder on the largest tap
    sum = value[0] + value[1] + value[2] + value[3];
    largest = value[1] >= value[2] ? 1 : 2;
    value[largest] += 256 - sum;

    for (int k = 0; k < 4; k++)
      word[16 * k +: 16] = 16'(value[k]);
    return word;
  endfunction

  class rfe_scene;

    // strip-B offset of each side in pixels, and the back lead in lines
    real delta[2];
    real line_lag;
    bit same_sides;

    real amplitude[2][COMPONENTS];
    real frequency_across[2][COMPONENTS];
    real frequency_along[2][COMPONENTS];
    real phase[2][COMPONENTS];
    real wave_sin[2][COMPONENTS][LINE_PIXELS];
    real wave_cos[2][COMPONENTS][LINE_PIXELS];
    real position[2][LINE_PIXELS];

    int gain[2][LINE_PIXELS];
    int offset[2][LINE_PIXELS];
    product_t products[$];
    real belt[2][LINE_PIXELS];
    dark_product_t dark_products[$];
    real dark_edge;
    real dark_coverage[LINE_PIXELS];
    real dark_value[LINE_PIXELS];

    // widths of the walk products by belt line, empty unless add_walk is called
    typedef int walk_row_t[WALK_BINS];
    walk_row_t walk_width[$];

    function real uniform(real low, real high);
      return low + (high - low) * (draw() % 1000000) / 1000000.0;
    endfunction

    // Draw the belt, the cameras and the products
    function new(real front_delta, real back_delta, real lag, int lines, bit same = 0,
                 real product_rate = 0.25);
      real v;
      int lag_error;

      delta[0] = front_delta;
      delta[1] = back_delta;
      line_lag = lag;
      same_sides = same;

      // Move the back lead off its target by lag_error/64 line, to see the line checks fail
      if ($value$plusargs("lag_error=%d", lag_error))
        line_lag += lag_error / 64.0;

      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < COMPONENTS; i++) begin
          amplitude[side][i] = uniform(25.0, 40.0);
          frequency_across[side][i] = uniform(1.0 / 28.0, 1.0 / 10.0);
          frequency_along[side][i] = uniform(0.03, 0.4);
          phase[side][i] = uniform(0.0, 2.0 * PI);
        end
        for (int x = 0; x < LINE_PIXELS; x++) begin
          gain[side][x] = 440 + draw() % 160;
          offset[side][x] = draw() % 64;
          belt[side][x] = BELT_LEVEL;
        end
      end
      if (same_sides) begin
        amplitude[1] = amplitude[0];
        frequency_across[1] = frequency_across[0];
        frequency_along[1] = frequency_along[0];
        phase[1] = phase[0];
        gain[1] = gain[0];
        offset[1] = offset[0];
      end

      // belt position seen by each input pixel
      for (int side = 0; side < 2; side++) begin
        for (int x = 0; x < LINE_PIXELS; x++) begin
          position[side][x] = x < STRIP_PIXELS ? real'(x) : 960.0 + (x - STRIP_PIXELS) - delta[side];
          for (int i = 0; i < COMPONENTS; i++) begin
            wave_sin[side][i][x] = $sin(2.0 * PI * frequency_across[side][i] * position[side][x]);
            wave_cos[side][i][x] = $cos(2.0 * PI * frequency_across[side][i] * position[side][x]);
          end
        end
      end

      // products spread along the belt
      v = -20.0;
      while (v < lines + 30.0) begin
        product_t product;

        v += uniform(0.0, 2.0 / product_rate);
        product.across = uniform(0.0, 1984.0 - 400.0);

        // keep products out of the overlap, whose edges bias the sub-pixel fit
        if (product.across > 800.0)
          product.across += 400.0;
        product.along = v;
        product.half_width = uniform(20.0, 80.0);
        product.half_length = uniform(10.0, 30.0);
        product.wedge = 0;
        products.push_back(product);
      end
      $display("scene checksum %08h", checksum());
    endfunction

    // Fold the drawn values and the raw pixels of belt line 0 into one word
    function int unsigned checksum();
      int unsigned sum;
      line_t raw;

      sum = 0;
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < COMPONENTS; i++) begin
          sum = fold(sum, $realtobits(amplitude[side][i]));
          sum = fold(sum, $realtobits(frequency_across[side][i]));
          sum = fold(sum, $realtobits(frequency_along[side][i]));
          sum = fold(sum, $realtobits(phase[side][i]));
        end
        for (int x = 0; x < LINE_PIXELS; x++)
          sum = fold(sum, 64'(gain[side][x] * 64 + offset[side][x]));
        render(side, 0.0, raw);
        for (int x = 0; x < LINE_PIXELS; x++)
          sum = fold(sum, 64'(raw[x]));
      end
      foreach (products[n]) begin
        sum = fold(sum, $realtobits(products[n].across));
        sum = fold(sum, $realtobits(products[n].along));
        sum = fold(sum, $realtobits(products[n].half_width));
        sum = fold(sum, $realtobits(products[n].half_length));
      end
      return sum;
    endfunction

    function int unsigned fold(int unsigned sum, logic [63:0] value);
      sum = {sum[26:0], sum[31:27]} ^ value[31:0];
      sum = {sum[26:0], sum[31:27]} ^ value[63:32];
      return sum;
    endfunction

    // Add a product that grows by slope pixels a line from line start on
    function void add_wedge(real across, real start, real slope);
      product_t product;

      product.across = across;
      product.along = start;
      product.half_width = slope;
      product.half_length = 0;
      product.wedge = 1;
      products.push_back(product);
    endfunction

    // Lighten the belt from position first to last, with a linear ramp at each edge
    function void add_stripe(real first, real last, real level);
      real rise;
      real fall;

      for (int side = 0; side < 2; side++)
        for (int x = 0; x < LINE_PIXELS; x++) begin
          rise = (position[side][x] - first) / STRIPE_RAMP + 0.5;
          fall = (last - position[side][x]) / STRIPE_RAMP + 0.5;
          if (rise > 0.0 && fall > 0.0)
            belt[side][x] += level * (rise < 1.0 ? rise : 1.0) * (fall < 1.0 ? fall : 1.0);
        end
    endfunction

    function void clear_products();
      products.delete();
    endfunction

    // Add elliptic products of levels darkest to lightest, shortest to tallest lines long and with
    // edges edge_width pixels wide, over every product drawn before
    function void add_dark_products(int lines, real rate, real shortest, real tallest, real darkest,
                                    real lightest, real edge_width);
      dark_product_t product;
      real v;

      dark_edge = edge_width;
      v = -20.0;
      while (v < lines + 30.0) begin
        v += uniform(0.0, 2.0 / rate);
        product.across = uniform(0.0, 1984.0 - 400.0);
        if (product.across > 800.0)
          product.across += 400.0;
        product.along = v;
        product.half_width = uniform(20.0, 80.0);
        product.half_length = 0.5 * uniform(shortest, tallest);
        product.level = uniform(darkest, lightest);
        dark_products.push_back(product);
      end
    endfunction

    // Coverage and level of the dark products on the pixels of one side at belt line v
    // A pixel takes the product that covers it most.
    function void dark_cover(int side, real v);
      real distance;
      real width;
      real first;
      real last;
      real level;

      foreach (dark_coverage[x])
        dark_coverage[x] = 0.0;
      foreach (dark_products[n]) begin
        distance = (v - dark_products[n].along) / dark_products[n].half_length;
        if (distance <= -1.0 || distance >= 1.0)
          continue;
        width = dark_products[n].half_width * $sqrt(1.0 - distance * distance);
        for (int strip = 0; strip < 2; strip++) begin
          first = $floor(dark_products[n].across - width - 0.5 * dark_edge) - 1.0
                  + (strip == 0 ? 0.0 : STRIP_PIXELS - 960.0 + delta[side]);
          last = $ceil(dark_products[n].across + width + 0.5 * dark_edge) + 1.0
                 + (strip == 0 ? 0.0 : STRIP_PIXELS - 960.0 + delta[side]);
          if (first < strip * STRIP_PIXELS)
            first = strip * STRIP_PIXELS;
          if (last > (strip + 1) * STRIP_PIXELS - 1)
            last = (strip + 1) * STRIP_PIXELS - 1;
          for (int x = $rtoi(first); x <= $rtoi(last); x++) begin
            distance = position[side][x] - dark_products[n].across;
            if (distance < 0)
              distance = -distance;
            level = (width - distance) / dark_edge + 0.5;
            if (level > 1.0)
              level = 1.0;
            if (level > dark_coverage[x]) begin
              dark_coverage[x] = level;
              dark_value[x] = dark_products[n].level;
            end
          end
        end
      end
    endfunction

    // Raw pixels of one side at belt line v
    function void render(int side, real v, output line_t raw);
      real wave_s[COMPONENTS];
      real wave_c[COMPONENTS];
      real coverage[LINE_PIXELS];
      real texture;
      real level;
      real distance;
      real bump;

      // draw a walk line instead, once a walk is added
      if (walk_width.size() > 0) begin
        render_walk(side, v, raw);
        return;
      end

      for (int i = 0; i < COMPONENTS; i++) begin
        wave_s[i] = amplitude[side][i] * $sin(2.0 * PI * frequency_along[side][i] * v + phase[side][i]);
        wave_c[i] = amplitude[side][i] * $cos(2.0 * PI * frequency_along[side][i] * v + phase[side][i]);
      end

      // coverage of the products on this line
      foreach (coverage[x])
        coverage[x] = 0.0;
      foreach (products[n]) begin
        if (products[n].wedge) begin
          if (v > products[n].along)
            cover_pixels(side, products[n].half_width * (v - products[n].along), products[n].across, coverage);
        end
        else begin
          distance = (v - products[n].along) / products[n].half_length;
          if (distance > -1.0 && distance < 1.0) begin
            bump = 1.0 - distance * distance;
            cover_pixels(side, products[n].half_width * bump * bump, products[n].across, coverage);
          end
        end
      end
      if (dark_products.size() > 0)
        dark_cover(side, v);

      for (int x = 0; x < LINE_PIXELS; x++) begin
        texture = 0.0;
        for (int i = 0; i < COMPONENTS; i++)
          texture += wave_sin[side][i][x] * wave_c[i] + wave_cos[side][i][x] * wave_s[i];

        // the edge ramp carries no texture, so both sides see the same silhouette
        if (coverage[x] <= 0.0)
          level = belt[side][x] + texture;
        else if (coverage[x] >= 1.0)
          level = PRODUCT_LEVEL + 0.5 * texture;
        else
          level = BELT_LEVEL * (1.0 - coverage[x]) + PRODUCT_LEVEL * coverage[x];
        if (dark_products.size() > 0 && dark_coverage[x] > 0.0)
          level = level * (1.0 - dark_coverage[x]) + dark_value[x] * dark_coverage[x];

        // undo the camera's gain and dark offset
        raw[x] = sat12(longint'($rtoi($floor(level * 512.0 / gain[side][x] + 0.5)) + offset[side][x]));
      end
    endfunction

    // Raise the coverage of the pixels near one product
    // Only pixels within the half width plus half the edge ramp are reached, so each strip is
    // visited over that span with a pixel to spare. A pixel keeps the largest level of all
    // products, whatever their order.
    function void cover_pixels(int side, real width, real centre, ref real coverage[LINE_PIXELS]);
      real reach;
      real first;
      real last;
      real distance;
      real level;

      reach = width + 0.5 * EDGE_RAMP + 1.0;
      for (int strip = 0; strip < 2; strip++) begin
        first = $floor(centre - reach) + (strip == 0 ? 0.0 : STRIP_PIXELS - 960.0 + delta[side]) - 1.0;
        last = $ceil(centre + reach) + (strip == 0 ? 0.0 : STRIP_PIXELS - 960.0 + delta[side]) + 1.0;
        if (first < strip * STRIP_PIXELS)
          first = strip * STRIP_PIXELS;
        if (last > (strip + 1) * STRIP_PIXELS - 1)
          last = (strip + 1) * STRIP_PIXELS - 1;
        for (int x = $rtoi(first); x <= $rtoi(last); x++) begin
          distance = position[side][x] - centre;
          if (distance < 0)
            distance = -distance;
          level = (width - distance) / EDGE_RAMP + 0.5;
          if (level > coverage[x])
            coverage[x] = level > 1.0 ? 1.0 : level;
        end
      end
    endfunction

    // Add dark products at the start of bins 0 to 6 whose widths follow a random walk
    // Each width moves by up to step pixels a line and is reflected at 0 and at the bin width, so that
    // the count of each bin is its width. The products are flat, and the belt carries the texture, so
    // that both overlap estimates are fits.
    function void add_walk(int lines, int step);
      walk_row_t row;

      for (int b = 0; b < WALK_BINS; b++)
        row[b] = 20 + 12 * b;
      for (int n = 0; n < lines; n++) begin
        walk_width.push_back(row);
        for (int b = 0; b < WALK_BINS; b++) begin
          row[b] += int'(draw() % (2 * step + 1)) - step;
          if (row[b] < 0)
            row[b] = -row[b];
          if (row[b] > BIN_PIXELS)
            row[b] = 2 * BIN_PIXELS - row[b];
        end
      end
    endfunction

    // Raw pixels of the walk at belt line v, with widths rounded between two walk lines
    // The raw pixel is the level itself, for correction words of gain 512 and offset 0.
    function void render_walk(int side, real v, output line_t raw);
      real wave_s[COMPONENTS];
      real wave_c[COMPONENTS];
      real texture;
      int line;
      real fraction;
      int width;

      line = $rtoi($floor(v));
      fraction = v - line;
      if (line < 0) begin
        line = 0;
        fraction = 0.0;
      end
      if (line > walk_width.size() - 2) begin
        line = walk_width.size() - 2;
        fraction = 1.0;
      end
      for (int i = 0; i < COMPONENTS; i++) begin
        wave_s[i] = amplitude[side][i] * $sin(2.0 * PI * frequency_along[side][i] * v + phase[side][i]);
        wave_c[i] = amplitude[side][i] * $cos(2.0 * PI * frequency_along[side][i] * v + phase[side][i]);
      end
      for (int x = 0; x < LINE_PIXELS; x++) begin
        texture = 0.0;
        for (int i = 0; i < COMPONENTS; i++)
          texture += wave_sin[side][i][x] * wave_c[i] + wave_cos[side][i][x] * wave_s[i];
        raw[x] = $rtoi($floor(WALK_BELT + texture + 0.5));
      end
      for (int b = 0; b < WALK_BINS; b++) begin
        width = $rtoi($floor(walk_width[line][b] * (1.0 - fraction) + walk_width[line + 1][b] * fraction + 0.5));
        for (int i = 0; i < width; i++)
          raw[b * BIN_PIXELS + i] = WALK_PRODUCT;
      end
    endfunction

    // Correction word n of a side
    function logic [63:0] correction_word(int side, int word);
      logic [63:0] value;

      for (int i = 0; i < 4; i++)
        value[16 * i +: 16] = {6'(offset[side][4 * word + i]), 10'(gain[side][4 * word + i])};
      return value;
    endfunction

  endclass

endpackage
