// ============================================================================
// ratio_unit.sv
// Colour ratio estimate and correction weight
// ============================================================================

module ratio_unit
  import dms_pkg::*;
(
  input  logic                              clk,
  input  logic                              advance,
  input  logic                              scan_en,
  input  logic [4:0][WINDOW_COLS-1:0][11:0] raw_pixels,
  input  logic [4:0][WINDOW_COLS-1:0][11:0] white_pixels,
  input  logic [4:0][WINDOW_COLS-1:0]       site_mask,
  input  logic                              center_native,
  input  logic [3:0]                        confidence_shift,
  input  logic [3:0]                        confidence_base,
  output logic [3:0]                        weight,
  output logic [11:0]                       estimate
);

  localparam int SITES              = WINDOW_ROWS * WINDOW_COLS;
  localparam int PAIRS              = (SITES + 1) / 2;
  localparam int GROUPS             = (PAIRS + 6) / 7;
  localparam int GROUP_PAIRS        = (PAIRS + GROUPS - 1) / GROUPS;
  localparam int RECIPROCAL_LATENCY = 6;
  localparam int WEIGHT_STAGES      = 3;
  localparam int ESTIMATE_STAGES    = 3 + RECIPROCAL_LATENCY + 3;

  // Operands that give ratio 683 through the reciprocal and the ratio
  // multiply for an empty channel, and 2048 (unity) for a native centre
  localparam logic [11:0] EMPTY_MANTISSA  = 12'd2048;
  localparam logic [12:0] EMPTY_SCALED    = 13'd684;
  localparam logic [11:0] NATIVE_MANTISSA = 12'd4093;
  localparam logic [12:0] NATIVE_SCALED   = 13'd4095;

  if (WEIGHT_STAGES != WEIGHT_LATENCY || ESTIMATE_STAGES != RATIO_LATENCY) begin : g_depth_check
    $error("ratio_unit stages do not match the package latencies");
  end

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Site pairs and group sums
  // --------------------------------------------------------------------------

  // Sites are paired in row-major order. The two sites of a pair always have
  // opposite parity (row plus column), and a colour site never shares the
  // parity of a W site, so at most one site of a pair is in the mask and an
  // AND-OR select replaces an adder.
  logic [SITES-1:0]              flat_mask;
  logic [SITES-1:0][11:0]        flat_raw;
  logic [SITES-1:0][11:0]        flat_white;
  logic [PAIRS-1:0]              pair_mask;
  logic [PAIRS-1:0][11:0]        pair_raw;
  logic [PAIRS-1:0][11:0]        pair_white;
  logic [GROUPS-1:0][14:0]       group_raw_next;
  logic [GROUPS-1:0][14:0]       group_white_next;
  logic [3:0]                    site_count_next;

  assign flat_mask  = site_mask;
  assign flat_raw   = raw_pixels;
  assign flat_white = white_pixels;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (2 * pair + 1 < SITES) begin
        pair_mask[pair]  = flat_mask[2*pair] | flat_mask[2*pair+1];
        pair_raw[pair]   = (flat_raw[2*pair] & {12{flat_mask[2*pair]}})
                         | (flat_raw[2*pair+1] & {12{flat_mask[2*pair+1]}});
        pair_white[pair] = (flat_white[2*pair] & {12{flat_mask[2*pair]}})
                         | (flat_white[2*pair+1] & {12{flat_mask[2*pair+1]}});
      end else begin
        pair_mask[pair]  = flat_mask[2*pair];
        pair_raw[pair]   = flat_raw[2*pair] & {12{flat_mask[2*pair]}};
        pair_white[pair] = flat_white[2*pair] & {12{flat_mask[2*pair]}};
      end
    end
  end

  always_comb begin
    group_raw_next   = '0;
    group_white_next = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      group_raw_next[pair/GROUP_PAIRS]   = group_raw_next[pair/GROUP_PAIRS] + 15'(pair_raw[pair]);
      group_white_next[pair/GROUP_PAIRS] = group_white_next[pair/GROUP_PAIRS] + 15'(pair_white[pair]);
    end
  end

  always_comb begin
    site_count_next = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      site_count_next = site_count_next + 4'(pair_mask[pair]);
    end
  end

  // A native centre carries its raw sample down the white path
  logic [11:0] centre_next;

  assign centre_next = center_native ? raw_pixels[2][WL] : white_pixels[2][WL];

  logic [GROUPS-1:0][14:0] group_raw;
  logic [GROUPS-1:0][14:0] group_white;
  logic [3:0]              site_count;
  logic                    native_1;

  always_ff @(posedge gated_clk) begin
    group_raw   <= group_raw_next;
    group_white <= group_white_next;
    site_count  <= site_count_next;
    native_1    <= center_native;
  end

  // Centre value, held until the last multiply
  logic [9:0][11:0] centre_delay;

  always_ff @(posedge gated_clk) begin
    centre_delay <= {centre_delay[8:0], centre_next};
  end

  // --------------------------------------------------------------------------
  // Channel sums and spread
  // --------------------------------------------------------------------------

  // spread is SW - n*Wc - 1, so the magnitude of SW - n*Wc needs no adder
  logic [15:0] raw_sum_next;
  logic [15:0] white_sum_next;
  logic [16:0] spread_next;

  always_comb begin
    raw_sum_next   = '0;
    white_sum_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      raw_sum_next   = raw_sum_next + 16'(group_raw[group]);
      white_sum_next = white_sum_next + 16'(group_white[group]);
    end
  end

  always_comb begin
    spread_next = 17'h1ffff - 17'(site_count * centre_delay[0]);
    for (int group = 0; group < GROUPS; group++) begin
      spread_next = spread_next + 17'(group_white[group]);
    end
  end

  logic [15:0] raw_sum;
  logic [15:0] white_sum;
  logic [16:0] spread;
  logic        native_2;

  always_ff @(posedge gated_clk) begin
    raw_sum   <= raw_sum_next;
    white_sum <= white_sum_next;
    spread    <= spread_next;
    native_2  <= native_1;
  end

  // --------------------------------------------------------------------------
  // Correction weight
  // --------------------------------------------------------------------------

  // For spread >= 0 the distance is spread + 1, and the shift of that sum is
  // one more than the shift of spread exactly when the bits shifted out are
  // all ones. For spread < 0 the distance is the complement of spread.
  logic        empty;
  logic [15:0] distance_bits;
  logic [15:0] low_mask;
  logic        round_up;
  logic [15:0] scaled_distance;
  logic [4:0]  weight_sum;
  logic [3:0]  weight_next;

  assign empty           = white_sum == 16'd0;
  assign distance_bits   = spread[16] ? ~spread[15:0] : spread[15:0];
  assign low_mask        = (16'd1 << confidence_shift) - 16'd1;
  assign round_up        = ~spread[16] & (&(spread[15:0] | ~low_mask));
  assign scaled_distance = distance_bits >> confidence_shift;
  assign weight_sum      = 5'(confidence_base) + 5'(scaled_distance[3:0]) + 5'(round_up);

  always_comb begin
    if (native_2) begin
      weight_next = 4'd0;
    end else if (empty || (|scaled_distance[15:4]) || weight_sum[4]) begin
      weight_next = 4'd15;
    end else begin
      weight_next = weight_sum[3:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    weight <= weight_next;
  end

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  logic [3:0]  leading_zeros;
  logic [15:0] white_shifted;
  logic [16:0] raw_shifted;
  logic [15:0] white_smear;
  logic        raw_overflow;
  logic [11:0] mantissa_next;
  logic [12:0] scaled_raw_next;

  always_comb begin
    leading_zeros = 4'd15;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (white_sum[bit_index]) begin
        leading_zeros = 4'(15 - bit_index);
      end
    end
  end

  // S * 2^(11-e) keeps 13 bits, and saturates when S has a bit more than
  // one place above the lead of SW
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      white_smear[bit_index] = |(white_sum >> bit_index);
    end
  end

  assign white_shifted = white_sum << leading_zeros;
  assign raw_shifted   = 17'(raw_sum) << leading_zeros;
  assign raw_overflow  = |(raw_sum & ~{white_smear[14:0], 1'b1});

  always_comb begin
    if (native_2) begin
      mantissa_next   = NATIVE_MANTISSA;
      scaled_raw_next = NATIVE_SCALED;
    end else if (empty) begin
      mantissa_next   = EMPTY_MANTISSA;
      scaled_raw_next = EMPTY_SCALED;
    end else begin
      mantissa_next   = white_shifted[15:4];
      scaled_raw_next = raw_overflow ? 13'd8191 : raw_shifted[16:4];
    end
  end

  logic [11:0] mantissa;

  always_ff @(posedge gated_clk) begin
    mantissa <= mantissa_next;
  end

  // Scaled raw sum, held across the reciprocal
  logic [RECIPROCAL_LATENCY:0][12:0] scaled_raw_delay;

  always_ff @(posedge gated_clk) begin
    scaled_raw_delay <= {scaled_raw_delay[RECIPROCAL_LATENCY-1:0], scaled_raw_next};
  end

  // --------------------------------------------------------------------------
  // Reciprocal and ratio
  // --------------------------------------------------------------------------

  logic [11:0] reciprocal_value;

  reciprocal u_reciprocal (
    .clk      (clk),
    .advance  (advance),
    .scan_en  (scan_en),
    .mantissa (mantissa),
    .result   (reciprocal_value)
  );

  logic [24:0] ratio_product;
  logic [12:0] ratio_wide;
  logic [11:0] ratio;

  assign ratio_product = scaled_raw_delay[RECIPROCAL_LATENCY] * reciprocal_value;

  always_ff @(posedge gated_clk) begin
    ratio_wide <= ratio_product[24:12];
  end

  // The clamp at 4095 sets every bit, so it is applied after the register,
  // off the multiply's path
  assign ratio = ratio_wide[11:0] | {12{ratio_wide[12]}};

  // --------------------------------------------------------------------------
  // Estimate
  // --------------------------------------------------------------------------

  // Wc * ratio is split at ratio bit 6. Nothing else is added below bit 6,
  // so the low six bits of the lower half are dropped and the rounding
  // constant 1024 becomes 16.
  logic [17:0] low_product;
  logic [17:0] high_product;
  logic [11:0] low_part;
  logic [17:0] high_part;

  assign low_product  = centre_delay[9] * ratio[5:0];
  assign high_product = centre_delay[9] * ratio[11:6];

  always_ff @(posedge gated_clk) begin
    low_part  <= low_product[17:6];
    high_part <= high_product;
  end

  logic [18:0] rounded;

  assign rounded = 19'(low_part) + 19'(high_part) + 19'd16;

  always_ff @(posedge gated_clk) begin
    estimate <= (|rounded[18:17]) ? 12'd4095 : rounded[16:5];
  end

endmodule
