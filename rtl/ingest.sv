// ==============================================================================
// ingest.sv                    Pixel intake, edge buckets and histograms
// ==============================================================================

module ingest #(
  parameter int BUCKETS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   start,
  output logic                   busy,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [31:0]            in_data,
  input  logic                   in_last,

  output logic                   weights_p0_en,
  output logic                   weights_p0_we,
  output logic [3:0]             weights_p0_wmask,
  output logic [8:0]             weights_p0_addr,
  output logic [31:0]            weights_p0_wdata,

  output logic                   pixels_p0_en,
  output logic                   pixels_p0_we,
  output logic [0:0]             pixels_p0_wmask,
  output logic [9:0]             pixels_p0_addr,
  output logic [7:0]             pixels_p0_wdata,

  output logic                   hist_ready,
  input  logic                   hist_take,
  output logic [BUCKETS*11-1:0]  prefix_right,
  output logic [BUCKETS*11-1:0]  prefix_down,

  output logic                   short_tile,
  output logic                   long_tile
);

  localparam int LAST_PIXEL = 1023;
  localparam int LAST_DOWN  = 1024;
  localparam int LAST_EVENT = 1056;
  localparam int ROW_LAG    = 33;

  // ============================================================================
  // Tile framing
  // ============================================================================

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ACCEPT,
    PAD,
    FLUSH,
    DRAIN
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_d;
  logic [10:0] count_q;
  logic [4:0]  slot_q;
  logic        drop_q;
  logic        drop_d;
  logic        drop_first_q;
  logic        ready_q;
  logic        hist_ready_q;

  logic        transfer;
  logic        take_pixel;
  logic        take_drop;
  logic        fire;
  logic        clear_hist;
  logic        tile_end;

  logic        k_last;

  assign transfer   = in_valid & ready_q;
  assign take_pixel = transfer & ~drop_q;
  assign take_drop  = transfer & drop_q;
  assign fire       = take_pixel | (phase_q == PAD) | (phase_q == FLUSH);
  assign clear_hist = (phase_q == WAIT) & ~drop_q & ~hist_ready_q;
  assign tile_end   = k_last;

  always_comb begin
    phase_d = phase_q;
    drop_d  = drop_q;
    if (take_drop && in_last) begin
      drop_d = 1'b0;
    end
    case (phase_q)
      IDLE: begin
        if (start) begin
          phase_d = WAIT;
        end
      end
      WAIT: begin
        if (clear_hist) begin
          phase_d = ACCEPT;
        end
      end
      ACCEPT: begin
        if (take_pixel && count_q == 11'(LAST_PIXEL)) begin
          phase_d = FLUSH;
          drop_d  = ~in_last;
        end else if (take_pixel && in_last) begin
          phase_d = PAD;
        end
      end
      PAD: begin
        if (count_q == 11'(LAST_PIXEL)) begin
          phase_d = FLUSH;
        end
      end
      FLUSH: begin
        if (count_q == 11'(LAST_EVENT)) begin
          phase_d = DRAIN;
        end
      end
      DRAIN: begin
        if (tile_end) begin
          phase_d = IDLE;
        end
      end
      default: begin
        phase_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= IDLE;
      count_q      <= '0;
      slot_q       <= 5'd31;
      drop_q       <= 1'b0;
      drop_first_q <= 1'b0;
      ready_q      <= 1'b0;
      hist_ready_q <= 1'b0;
    end else begin
      phase_q <= phase_d;
      drop_q  <= drop_d;
      ready_q <= (phase_d != IDLE) & (drop_d | (phase_d == ACCEPT));

      if (clear_hist) begin
        count_q <= '0;
        slot_q  <= 5'd31;
      end else if (fire) begin
        count_q <= count_q + 11'd1;
        slot_q  <= slot_q + 5'd1;
      end

      if (take_pixel && count_q == 11'(LAST_PIXEL) && !in_last) begin
        drop_first_q <= 1'b1;
      end else if (take_drop) begin
        drop_first_q <= 1'b0;
      end

      if (tile_end) begin
        hist_ready_q <= 1'b1;
      end else if (hist_take) begin
        hist_ready_q <= 1'b0;
      end
    end
  end

  assign busy       = (phase_q != IDLE);
  assign in_ready   = ready_q;
  assign hist_ready = hist_ready_q;
  // Strobes in the cycle of the transfer, registered by reg_core, which the
  // core reset does not clear, so a transfer just before that reset counts.
  assign short_tile = take_pixel & in_last & (phase_d == PAD);
  assign long_tile  = take_drop & drop_first_q;

  // ============================================================================
  // Event stage: pixel capture, line buffer read, pixel memory write
  // ============================================================================

  logic [23:0] line_rgb [32];
  logic [6:0]  line_right [32];

  logic        e_valid;
  logic [10:0] e_count;
  logic [4:0]  e_slot;
  logic [23:0] e_rgb;
  logic [23:0] e_above_rgb;
  logic [6:0]  e_above_right;
  logic        pixel_write_q;
  logic [9:0]  pixel_addr_q;
  logic [7:0]  pixel_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid       <= 1'b0;
      pixel_write_q <= 1'b0;
    end else begin
      e_valid       <= fire;
      pixel_write_q <= fire & (count_q <= 11'(LAST_PIXEL));
    end
  end

  // The entry of the pixel one row and one column back is read here, a stage
  // ahead of its use, and is rewritten only three cycles later.
  always_ff @(posedge clk) begin
    if (fire) begin
      e_count       <= count_q;
      e_slot        <= slot_q;
      e_rgb         <= take_pixel ? in_data[23:0] : 24'd0;
      e_above_rgb   <= line_rgb[slot_q];
      e_above_right <= line_right[slot_q];
      pixel_addr_q  <= count_q[9:0];
      pixel_data_q  <= take_pixel ? in_data[31:24] : 8'd0;
    end
  end

  assign pixels_p0_en    = pixel_write_q;
  assign pixels_p0_we    = pixel_write_q;
  assign pixels_p0_wmask = pixel_write_q;
  assign pixels_p0_addr  = pixel_write_q ? pixel_addr_q : 10'd0;
  assign pixels_p0_wdata = pixel_write_q ? pixel_data_q : 8'd0;

  // ============================================================================
  // Difference stage: channel differences
  // ============================================================================

  logic [23:0] previous_rgb;

  logic        e_right_edge;
  logic        e_down_edge;
  logic        e_emit;
  logic        e_line_write;

  assign e_right_edge = (e_count >= 11'd1) & (e_count <= 11'(LAST_PIXEL)) & (e_count[4:0] != 5'd0);
  assign e_down_edge  = (e_count >= 11'(ROW_LAG)) & (e_count <= 11'(LAST_DOWN));
  assign e_emit       = (e_count >= 11'(ROW_LAG));
  assign e_line_write = (e_count >= 11'd1) & (e_count <= 11'(LAST_DOWN));

  always_ff @(posedge clk) begin
    if (e_valid && e_count <= 11'(LAST_PIXEL)) begin
      previous_rgb <= e_rgb;
    end
  end

  logic        d_valid;
  logic        d_last;
  logic        d_right_edge;
  logic        d_down_edge;
  logic        d_emit;
  logic        d_line_write;
  logic [4:0]  d_slot;
  logic [9:0]  d_pixel;
  logic [6:0]  d_above_right;
  logic [23:0] d_previous_rgb;
  logic [7:0]  d_right_diff [3];
  logic [7:0]  d_down_diff [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid      <= 1'b0;
      d_last       <= 1'b0;
      d_right_edge <= 1'b0;
      d_down_edge  <= 1'b0;
      d_emit       <= 1'b0;
      d_line_write <= 1'b0;
    end else begin
      d_valid      <= e_valid;
      d_last       <= e_valid & (e_count == 11'(LAST_EVENT));
      d_right_edge <= e_valid & e_right_edge;
      d_down_edge  <= e_valid & e_down_edge;
      d_emit       <= e_valid & e_emit;
      d_line_write <= e_valid & e_line_write;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      d_slot         <= e_slot;
      d_pixel        <= 10'(e_count - 11'(ROW_LAG));
      d_above_right  <= e_above_right;
      d_previous_rgb <= previous_rgb;
      for (int c = 0; c < 3; c++) begin
        d_right_diff[c] <= absolute_difference(previous_rgb[8*c +: 8], e_rgb[8*c +: 8]);
        d_down_diff[c]  <= absolute_difference(e_above_rgb[8*c +: 8], previous_rgb[8*c +: 8]);
      end
    end
  end

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    absolute_difference = (a >= b) ? (a - b) : (b - a);
  endfunction

  function automatic logic [6:0] bucket_of(input logic [7:0] blue, input logic [7:0] green, input logic [7:0] red);
    logic [7:0]  largest;
    logic [15:0] scaled;
    largest = (blue >= green) ? blue : green;
    largest = (largest >= red) ? largest : red;
    scaled  = 16'(largest) * 16'(BUCKETS);
    bucket_of = scaled[14:8];
  endfunction

  // ============================================================================
  // Bucket stage: weights write, line buffer write, histograms
  // ============================================================================

  logic        k_right_edge;
  logic        k_down_edge;
  logic        k_emit;
  logic        k_line_write;
  logic [4:0]  k_slot;
  logic [9:0]  k_pixel;
  logic [6:0]  k_above_right;
  logic [23:0] k_previous_rgb;
  logic [6:0]  k_right_bucket;
  logic [6:0]  k_down_bucket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_last       <= 1'b0;
      k_right_edge <= 1'b0;
      k_down_edge  <= 1'b0;
      k_emit       <= 1'b0;
      k_line_write <= 1'b0;
    end else begin
      k_last       <= d_last;
      k_right_edge <= d_right_edge;
      k_down_edge  <= d_down_edge;
      k_emit       <= d_emit;
      k_line_write <= d_line_write;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      k_slot         <= d_slot;
      k_pixel        <= d_pixel;
      k_above_right  <= d_above_right;
      k_previous_rgb <= d_previous_rgb;
      k_right_bucket <= d_right_edge ? bucket_of(d_right_diff[0], d_right_diff[1], d_right_diff[2]) : 7'd0;
      k_down_bucket  <= d_down_edge ? bucket_of(d_down_diff[0], d_down_diff[1], d_down_diff[2]) : 7'd0;
    end
  end

  // weights of pixel k_pixel
  assign weights_p0_en    = k_emit;
  assign weights_p0_we    = k_emit;
  assign weights_p0_wmask = k_emit ? (k_pixel[0] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign weights_p0_addr  = k_emit ? k_pixel[9:1] : 9'd0;
  assign weights_p0_wdata = k_emit ? {2{1'b0, k_down_bucket, 1'b0, k_above_right}} : 32'd0;

  // Each line buffer entry is written once per row, so it gets its own clock gate.
  for (genvar i = 0; i < 32; i++) begin : line_entry
    logic line_clk;

    clock_gate line_gate (
      .clk         (clk),
      .enable      (k_line_write & (k_slot == 5'(i))),
      .test_enable (test_mode),
      .gclk        (line_clk)
    );

    logic [23:0] rgb_q;
    logic [6:0]  right_q;

    always_ff @(posedge line_clk) begin
      rgb_q   <= k_previous_rgb;
      right_q <= k_right_bucket;
    end

    assign line_rgb[i]   = rgb_q;
    assign line_right[i] = right_q;
  end

  // Each counter holds the start offset of its bucket: it counts the edges of
  // every lower bucket, so the prefix sums are complete with the last edge.
  logic [9:0] right_start [BUCKETS];
  logic [9:0] down_start [BUCKETS];

  assign right_start[0] = 10'd0;
  assign down_start[0]  = 10'd0;

  for (genvar b = 1; b < BUCKETS; b++) begin : start_counter
    logic right_clk;
    logic down_clk;

    clock_gate right_gate (
      .clk         (clk),
      .enable      (clear_hist | (k_right_edge & (k_right_bucket < 7'(b)))),
      .test_enable (test_mode),
      .gclk        (right_clk)
    );

    clock_gate down_gate (
      .clk         (clk),
      .enable      (clear_hist | (k_down_edge & (k_down_bucket < 7'(b)))),
      .test_enable (test_mode),
      .gclk        (down_clk)
    );

    logic [9:0] right_q;
    logic [9:0] down_q;

    always_ff @(posedge right_clk) begin
      right_q <= clear_hist ? 10'd0 : right_q + 10'd1;
    end

    always_ff @(posedge down_clk) begin
      down_q <= clear_hist ? 10'd0 : down_q + 10'd1;
    end

    assign right_start[b] = right_q;
    assign down_start[b]  = down_q;
  end

  for (genvar b = 0; b < BUCKETS; b++) begin : prefix_bus
    assign prefix_right[11*b +: 11] = {1'b0, right_start[b]};
    assign prefix_down[11*b +: 11]  = {1'b0, down_start[b]};
  end

endmodule
