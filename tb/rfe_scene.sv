// Thunderbird-RFE test scene

package rfe_scene_pkg;

  import rfe_model_pkg::*;

  localparam int COMPONENTS = 6;
  localparam real PI = 3.14159265358979;
  localparam real BELT_LEVEL = 2600.0;
  localparam real PRODUCT_LEVEL = 900.0;
  localparam real EDGE_RAMP = 24.0;

  typedef struct {
    real across;
    real along;
    real half_width;
    real half_length;
    bit wedge;
  } product_t;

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

    function real uniform(real low, real high);
      return low + (high - low) * ($urandom() % 1000000) / 1000000.0;
    endfunction

    // Draw the belt, the cameras and the products
    function new(real front_delta, real back_delta, real lag, int lines, bit same = 0,
                 real product_rate = 0.25);
      real v;

      delta[0] = front_delta;
      delta[1] = back_delta;
      line_lag = lag;
      same_sides = same;

      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < COMPONENTS; i++) begin
          amplitude[side][i] = uniform(25.0, 40.0);
          frequency_across[side][i] = uniform(1.0 / 28.0, 1.0 / 10.0);
          frequency_along[side][i] = uniform(0.03, 0.4);
          phase[side][i] = uniform(0.0, 2.0 * PI);
        end
        for (int x = 0; x < LINE_PIXELS; x++) begin
          gain[side][x] = 440 + $urandom() % 160;
          offset[side][x] = $urandom() % 64;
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

    function void clear_products();
      products.delete();
    endfunction

    // Raw pixels of one side at belt line v
    function void render(int side, real v, output line_t raw);
      real wave_s[COMPONENTS];
      real wave_c[COMPONENTS];
      real width[$];
      real centre[$];
      real texture;
      real coverage;
      real level;
      real distance;
      real bump;

      for (int i = 0; i < COMPONENTS; i++) begin
        wave_s[i] = amplitude[side][i] * $sin(2.0 * PI * frequency_along[side][i] * v + phase[side][i]);
        wave_c[i] = amplitude[side][i] * $cos(2.0 * PI * frequency_along[side][i] * v + phase[side][i]);
      end

      // half widths of the products on this line
      foreach (products[n]) begin
        if (products[n].wedge) begin
          if (v > products[n].along) begin
            width.push_back(products[n].half_width * (v - products[n].along));
            centre.push_back(products[n].across);
          end
        end
        else begin
          distance = (v - products[n].along) / products[n].half_length;
          if (distance > -1.0 && distance < 1.0) begin
            bump = 1.0 - distance * distance;
            width.push_back(products[n].half_width * bump * bump);
            centre.push_back(products[n].across);
          end
        end
      end

      for (int x = 0; x < LINE_PIXELS; x++) begin
        texture = 0.0;
        for (int i = 0; i < COMPONENTS; i++)
          texture += wave_sin[side][i][x] * wave_c[i] + wave_cos[side][i][x] * wave_s[i];
        coverage = 0.0;
        foreach (width[n]) begin
          distance = position[side][x] - centre[n];
          if (distance < 0)
            distance = -distance;
          level = (width[n] - distance) / EDGE_RAMP + 0.5;
          if (level > coverage)
            coverage = level > 1.0 ? 1.0 : level;
        end

        // the edge ramp carries no texture, so both sides see the same silhouette
        if (coverage <= 0.0)
          level = BELT_LEVEL + texture;
        else if (coverage >= 1.0)
          level = PRODUCT_LEVEL + 0.5 * texture;
        else
          level = BELT_LEVEL * (1.0 - coverage) + PRODUCT_LEVEL * coverage;

        // undo the camera's gain and dark offset
        raw[x] = sat12(longint'($rtoi($floor(level * 512.0 / gain[side][x] + 0.5)) + offset[side][x]));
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
