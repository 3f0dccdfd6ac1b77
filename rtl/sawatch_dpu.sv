// ==============================================================================
// sawatch_dpu.sv               Tree-filter disparity refinement block
// ==============================================================================

module sawatch_dpu #(
  parameter int BUCKETS = 32
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_data,
  input  logic        out_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int EXP_W  = 8;
  localparam int FRAC_W = 11;
  localparam int NUM_W  = 13;

  // Scan chains are stitched after placement
  assign scan_out = 8'b0;

  // ============================================================================
  // Resets
  // ============================================================================
  logic core_rst_n;
  logic core_quiesce;
  logic reg_rst_n;
  logic reg_quiesce;
  logic reg_core_rst_n;
  logic reg_core_quiesce;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .quiesce   (core_quiesce),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .quiesce   (reg_quiesce),
    .rst_n     (reg_rst_n)
  );

  reset_sync u_reset_reg_core (
    .clk       (clk_core),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .quiesce   (reg_core_quiesce),
    .rst_n     (reg_core_rst_n)
  );

  // ============================================================================
  // Register port and similarity table
  // ============================================================================
  logic [BUCKETS*8-1:0] loaded_table;
  logic [BUCKETS*8-1:0] working_table;
  logic                 commit_req;
  logic                 commit_ack;
  logic                 access_req;
  logic                 access_write;
  logic [2:0]           access_address;
  logic [1:0]           access_clear;
  logic                 access_ack;
  logic [31:0]          access_rdata;
  logic                 short_seen;
  logic                 long_seen;
  logic                 core_running;

  logic                 short_tile;
  logic                 long_tile;
  logic                 tile_sent;
  logic                 construction_busy;
  logic                 traversal_busy;

  reg_port #(
    .BUCKETS (BUCKETS),
    .EXP_W   (EXP_W),
    .FRAC_W  (FRAC_W),
    .NUM_W   (NUM_W)
  ) u_reg_port (
    .clk               (clk_reg),
    .rst_n             (reg_rst_n),
    .quiesce           (reg_quiesce),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .loaded_table      (loaded_table),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_clear      (access_clear),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .short_seen        (short_seen),
    .long_seen         (long_seen),
    .traversal_busy    (traversal_busy),
    .construction_busy (construction_busy),
    .core_running      (core_running)
  );

  assign tile_sent = out_valid & out_ready & out_last;

  reg_core #(
    .BUCKETS (BUCKETS)
  ) u_reg_core (
    .clk            (clk_core),
    .rst_n          (reg_core_rst_n),
    .quiesce        (reg_core_quiesce),
    .core_rst_n     (core_rst_n),
    .core_quiesce   (core_quiesce),
    .test_mode      (test_mode),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .loaded_table   (loaded_table),
    .working_table  (working_table),
    .traversal_busy (traversal_busy),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_clear   (access_clear),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .short_tile     (short_tile),
    .long_tile      (long_tile),
    .tile_sent      (tile_sent),
    .short_seen     (short_seen),
    .long_seen      (long_seen),
    .core_running   (core_running)
  );

  // ============================================================================
  // Tile sequencing
  // ============================================================================
  logic       ingest_start;
  logic       ingest_busy;
  logic       sort_start;
  logic       sort_done;
  logic       union_init_start;
  logic       union_start;
  logic       union_busy;
  logic       union_done;
  logic       sequencer_start;
  logic       sequencer_done;
  logic       aggregation_start_up;
  logic       aggregation_start_down;
  logic       aggregation_done;
  logic       output_start;
  logic       output_done;

  logic [1:0] buffer_ingest;
  logic [1:0] buffer_construct;
  logic [1:0] buffer_traverse;
  logic       construct_buffer;
  logic       traverse_buffer;
  logic       sorting;
  logic       joining;
  logic       sequencing;
  logic       aggregating;
  logic       draining;

  tile_control u_tile_control (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .ingest_start           (ingest_start),
    .ingest_busy            (ingest_busy),
    .sort_start             (sort_start),
    .sort_done              (sort_done),
    .union_init_start       (union_init_start),
    .union_start            (union_start),
    .union_busy             (union_busy),
    .union_done             (union_done),
    .sequencer_start        (sequencer_start),
    .sequencer_done         (sequencer_done),
    .aggregation_start_up   (aggregation_start_up),
    .aggregation_start_down (aggregation_start_down),
    .aggregation_done       (aggregation_done),
    .output_start           (output_start),
    .output_done            (output_done),
    .buffer_ingest          (buffer_ingest),
    .buffer_construct       (buffer_construct),
    .buffer_traverse        (buffer_traverse),
    .construct_buffer       (construct_buffer),
    .traverse_buffer        (traverse_buffer),
    .sorting                (sorting),
    .joining                (joining),
    .sequencing             (sequencing),
    .aggregating            (aggregating),
    .draining               (draining),
    .construction_busy      (construction_busy),
    .traversal_busy         (traversal_busy)
  );

  // ============================================================================
  // Memory ports
  // ============================================================================
  // Ping-pong weights and pixels
  logic        weights_0_p0_en;
  logic        weights_0_p0_we;
  logic [3:0]  weights_0_p0_wmask;
  logic [8:0]  weights_0_p0_addr;
  logic [31:0] weights_0_p0_wdata;
  logic [31:0] weights_0_p0_rdata;
  logic        weights_0_p1_en;
  logic [8:0]  weights_0_p1_addr;
  logic [31:0] weights_0_p1_rdata;

  logic        weights_1_p0_en;
  logic        weights_1_p0_we;
  logic [3:0]  weights_1_p0_wmask;
  logic [8:0]  weights_1_p0_addr;
  logic [31:0] weights_1_p0_wdata;
  logic [31:0] weights_1_p0_rdata;
  logic        weights_1_p1_en;
  logic [8:0]  weights_1_p1_addr;
  logic [31:0] weights_1_p1_rdata;

  logic        pixels_0_p0_en;
  logic        pixels_0_p0_we;
  logic [0:0]  pixels_0_p0_wmask;
  logic [9:0]  pixels_0_p0_addr;
  logic [7:0]  pixels_0_p0_wdata;
  logic        pixels_0_p1_en;
  logic [9:0]  pixels_0_p1_addr;
  logic [7:0]  pixels_0_p1_rdata;

  logic        pixels_1_p0_en;
  logic        pixels_1_p0_we;
  logic [0:0]  pixels_1_p0_wmask;
  logic [9:0]  pixels_1_p0_addr;
  logic [7:0]  pixels_1_p0_wdata;
  logic        pixels_1_p1_en;
  logic [9:0]  pixels_1_p1_addr;
  logic [7:0]  pixels_1_p1_rdata;

  // Construction memories
  logic        sorted_edges_0_p0_en;
  logic        sorted_edges_0_p0_we;
  logic [3:0]  sorted_edges_0_p0_wmask;
  logic [8:0]  sorted_edges_0_p0_addr;
  logic [31:0] sorted_edges_0_p0_wdata;
  logic [31:0] sorted_edges_0_p0_rdata;

  logic        sorted_edges_1_p0_en;
  logic        sorted_edges_1_p0_we;
  logic [3:0]  sorted_edges_1_p0_wmask;
  logic [8:0]  sorted_edges_1_p0_addr;
  logic [31:0] sorted_edges_1_p0_wdata;
  logic [31:0] sorted_edges_1_p0_rdata;

  logic        parents_p0_en;
  logic        parents_p0_we;
  logic [3:0]  parents_p0_wmask;
  logic [8:0]  parents_p0_addr;
  logic [31:0] parents_p0_wdata;
  logic [31:0] parents_p0_rdata;
  logic [31:0] parents_p0_rdata_raw;
  logic        parents_p1_en;
  logic [8:0]  parents_p1_addr;
  logic [31:0] parents_p1_rdata;
  logic [31:0] parents_p1_rdata_raw;

  // Traversal memories
  logic        order_p0_en;
  logic        order_p0_we;
  logic [3:0]  order_p0_wmask;
  logic [8:0]  order_p0_addr;
  logic [31:0] order_p0_wdata;
  logic        order_p1_en;
  logic [8:0]  order_p1_addr;
  logic [31:0] order_p1_rdata;

  logic        sums_0_p0_en;
  logic        sums_0_p0_we;
  logic [3:0]  sums_0_p0_wmask;
  logic [8:0]  sums_0_p0_addr;
  logic [31:0] sums_0_p0_wdata;
  logic [31:0] sums_0_p0_rdata;
  logic        sums_0_p1_en;
  logic [8:0]  sums_0_p1_addr;
  logic [31:0] sums_0_p1_rdata;

  logic        sums_1_p0_en;
  logic        sums_1_p0_we;
  logic [3:0]  sums_1_p0_wmask;
  logic [8:0]  sums_1_p0_addr;
  logic [31:0] sums_1_p0_wdata;
  logic [31:0] sums_1_p0_rdata;
  logic        sums_1_p1_en;
  logic [8:0]  sums_1_p1_addr;
  logic [31:0] sums_1_p1_rdata;

  // ============================================================================
  // Ingest
  // ============================================================================
  logic                 hist_ready;
  logic                 hist_take;
  logic [BUCKETS*11-1:0] prefix_right;
  logic [BUCKETS*11-1:0] prefix_down;

  logic                 ingest_weights_en;
  logic                 ingest_weights_we;
  logic [3:0]           ingest_weights_wmask;
  logic [8:0]           ingest_weights_addr;
  logic [31:0]          ingest_weights_wdata;
  logic                 ingest_pixels_en;
  logic                 ingest_pixels_we;
  logic [0:0]           ingest_pixels_wmask;
  logic [9:0]           ingest_pixels_addr;
  logic [7:0]           ingest_pixels_wdata;

  ingest #(
    .BUCKETS (BUCKETS)
  ) u_ingest (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .start            (ingest_start),
    .busy             (ingest_busy),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .weights_p0_en    (ingest_weights_en),
    .weights_p0_we    (ingest_weights_we),
    .weights_p0_wmask (ingest_weights_wmask),
    .weights_p0_addr  (ingest_weights_addr),
    .weights_p0_wdata (ingest_weights_wdata),
    .pixels_p0_en     (ingest_pixels_en),
    .pixels_p0_we     (ingest_pixels_we),
    .pixels_p0_wmask  (ingest_pixels_wmask),
    .pixels_p0_addr   (ingest_pixels_addr),
    .pixels_p0_wdata  (ingest_pixels_wdata),
    .hist_ready       (hist_ready),
    .hist_take        (hist_take),
    .prefix_right     (prefix_right),
    .prefix_down      (prefix_down),
    .short_tile       (short_tile),
    .long_tile        (long_tile)
  );

  // ============================================================================
  // Edge sort
  // ============================================================================
  logic [6:0]  bucket_index;
  logic [10:0] end_right;
  logic [10:0] end_down;

  logic        sort_weights_en;
  logic [8:0]  sort_weights_addr;
  logic [31:0] sort_weights_rdata;
  logic        sort_right_en;
  logic        sort_right_we;
  logic [3:0]  sort_right_wmask;
  logic [8:0]  sort_right_addr;
  logic [31:0] sort_right_wdata;
  logic        sort_down_en;
  logic        sort_down_we;
  logic [3:0]  sort_down_wmask;
  logic [8:0]  sort_down_addr;
  logic [31:0] sort_down_wdata;

  assign sort_weights_rdata = construct_buffer ? weights_1_p1_rdata : weights_0_p1_rdata;

  edge_sort #(
    .BUCKETS (BUCKETS)
  ) u_edge_sort (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .test_mode               (test_mode),
    .start                   (sort_start),
    .busy                    (),
    .done                    (sort_done),
    .hist_ready              (hist_ready),
    .hist_take               (hist_take),
    .prefix_right            (prefix_right),
    .prefix_down             (prefix_down),
    .weights_p1_en           (sort_weights_en),
    .weights_p1_addr         (sort_weights_addr),
    .weights_p1_rdata        (sort_weights_rdata),
    .sorted_edges_0_p0_en    (sort_right_en),
    .sorted_edges_0_p0_we    (sort_right_we),
    .sorted_edges_0_p0_wmask (sort_right_wmask),
    .sorted_edges_0_p0_addr  (sort_right_addr),
    .sorted_edges_0_p0_wdata (sort_right_wdata),
    .sorted_edges_1_p0_en    (sort_down_en),
    .sorted_edges_1_p0_we    (sort_down_we),
    .sorted_edges_1_p0_wmask (sort_down_wmask),
    .sorted_edges_1_p0_addr  (sort_down_addr),
    .sorted_edges_1_p0_wdata (sort_down_wdata),
    .bucket_index            (bucket_index),
    .end_right               (end_right),
    .end_down                (end_down)
  );

  // ============================================================================
  // Union-find
  // ============================================================================
  logic        union_right_en;
  logic [8:0]  union_right_addr;
  logic        union_down_en;
  logic [8:0]  union_down_addr;
  logic        union_weights_en;
  logic        union_weights_we;
  logic [3:0]  union_weights_wmask;
  logic [8:0]  union_weights_addr;
  logic [31:0] union_weights_wdata;

  union_find #(
    .BUCKETS (BUCKETS)
  ) u_union_find (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .start_init              (union_init_start),
    .start                   (union_start),
    .busy                    (union_busy),
    .done                    (union_done),
    .bucket_index            (bucket_index),
    .end_right               (end_right),
    .end_down                (end_down),
    .sorted_edges_0_p0_en    (union_right_en),
    .sorted_edges_0_p0_addr  (union_right_addr),
    .sorted_edges_0_p0_rdata (sorted_edges_0_p0_rdata),
    .sorted_edges_1_p0_en    (union_down_en),
    .sorted_edges_1_p0_addr  (union_down_addr),
    .sorted_edges_1_p0_rdata (sorted_edges_1_p0_rdata),
    .parents_p0_en           (parents_p0_en),
    .parents_p0_we           (parents_p0_we),
    .parents_p0_wmask        (parents_p0_wmask),
    .parents_p0_addr         (parents_p0_addr),
    .parents_p0_wdata        (parents_p0_wdata),
    .parents_p0_rdata        (parents_p0_rdata),
    .parents_p0_rdata_raw    (parents_p0_rdata_raw),
    .parents_p1_en           (parents_p1_en),
    .parents_p1_addr         (parents_p1_addr),
    .parents_p1_rdata        (parents_p1_rdata),
    .parents_p1_rdata_raw    (parents_p1_rdata_raw),
    .weights_p0_en           (union_weights_en),
    .weights_p0_we           (union_weights_we),
    .weights_p0_wmask        (union_weights_wmask),
    .weights_p0_addr         (union_weights_addr),
    .weights_p0_wdata        (union_weights_wdata)
  );

  // ============================================================================
  // Tree sequencer
  // ============================================================================
  logic        sequencer_weights_p0_en;
  logic [8:0]  sequencer_weights_p0_addr;
  logic [31:0] sequencer_weights_p0_rdata;
  logic        sequencer_weights_p1_en;
  logic [8:0]  sequencer_weights_p1_addr;
  logic [31:0] sequencer_weights_p1_rdata;
  logic        sequencer_order_p1_en;
  logic [8:0]  sequencer_order_p1_addr;
  logic        sequencer_sums_0_en;
  logic        sequencer_sums_0_we;
  logic [3:0]  sequencer_sums_0_wmask;
  logic [8:0]  sequencer_sums_0_addr;
  logic [31:0] sequencer_sums_0_wdata;
  logic        sequencer_sums_1_en;
  logic        sequencer_sums_1_we;
  logic [3:0]  sequencer_sums_1_wmask;
  logic [8:0]  sequencer_sums_1_addr;
  logic [31:0] sequencer_sums_1_wdata;

  assign sequencer_weights_p0_rdata = traverse_buffer ? weights_1_p0_rdata : weights_0_p0_rdata;
  assign sequencer_weights_p1_rdata = traverse_buffer ? weights_1_p1_rdata : weights_0_p1_rdata;

  tree_sequencer u_tree_sequencer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .start            (sequencer_start),
    .busy             (),
    .done             (sequencer_done),
    .weights_p0_en    (sequencer_weights_p0_en),
    .weights_p0_addr  (sequencer_weights_p0_addr),
    .weights_p0_rdata (sequencer_weights_p0_rdata),
    .weights_p1_en    (sequencer_weights_p1_en),
    .weights_p1_addr  (sequencer_weights_p1_addr),
    .weights_p1_rdata (sequencer_weights_p1_rdata),
    .order_p0_en      (order_p0_en),
    .order_p0_we      (order_p0_we),
    .order_p0_wmask   (order_p0_wmask),
    .order_p0_addr    (order_p0_addr),
    .order_p0_wdata   (order_p0_wdata),
    .order_p1_en      (sequencer_order_p1_en),
    .order_p1_addr    (sequencer_order_p1_addr),
    .order_p1_rdata   (order_p1_rdata),
    .sums_0_p0_en     (sequencer_sums_0_en),
    .sums_0_p0_we     (sequencer_sums_0_we),
    .sums_0_p0_wmask  (sequencer_sums_0_wmask),
    .sums_0_p0_addr   (sequencer_sums_0_addr),
    .sums_0_p0_wdata  (sequencer_sums_0_wdata),
    .sums_1_p0_en     (sequencer_sums_1_en),
    .sums_1_p0_we     (sequencer_sums_1_we),
    .sums_1_p0_wmask  (sequencer_sums_1_wmask),
    .sums_1_p0_addr   (sequencer_sums_1_addr),
    .sums_1_p0_wdata  (sequencer_sums_1_wdata)
  );

  // ============================================================================
  // Aggregation
  // ============================================================================
  logic        aggregation_order_en;
  logic [8:0]  aggregation_order_addr;
  logic        aggregation_weights_en;
  logic [8:0]  aggregation_weights_addr;
  logic [31:0] aggregation_weights_rdata;
  logic        aggregation_pixels_en;
  logic [9:0]  aggregation_pixels_addr;
  logic [7:0]  aggregation_pixels_rdata;
  logic        aggregation_sums_0_p0_en;
  logic        aggregation_sums_0_p0_we;
  logic [3:0]  aggregation_sums_0_p0_wmask;
  logic [8:0]  aggregation_sums_0_p0_addr;
  logic [31:0] aggregation_sums_0_p0_wdata;
  logic        aggregation_sums_0_p1_en;
  logic [8:0]  aggregation_sums_0_p1_addr;
  logic        aggregation_sums_1_p0_en;
  logic        aggregation_sums_1_p0_we;
  logic [3:0]  aggregation_sums_1_p0_wmask;
  logic [8:0]  aggregation_sums_1_p0_addr;
  logic [31:0] aggregation_sums_1_p0_wdata;
  logic        aggregation_sums_1_p1_en;
  logic [8:0]  aggregation_sums_1_p1_addr;

  // The engine selects its buffer by a copy of its own, because the node
  // total has one cycle from these capture registers. The copy lags by one
  // cycle, and the engine starts thousands of cycles after the buffer
  // changes, so it always equals the original while the engine reads.
  logic        aggregation_buffer;

  always_ff @(posedge clk_core) begin
    aggregation_buffer <= traverse_buffer;
  end

`ifndef SYNTHESIS
  always @(posedge clk_core) begin
    if (aggregating === 1'b1) begin
      assert (aggregation_buffer === traverse_buffer)
        else $error("aggregation engine reads with a stale buffer select");
    end
  end
`endif

  assign aggregation_weights_rdata = aggregation_buffer ? weights_1_p1_rdata : weights_0_p1_rdata;
  assign aggregation_pixels_rdata  = aggregation_buffer ? pixels_1_p1_rdata : pixels_0_p1_rdata;

  aggregation #(
    .BUCKETS (BUCKETS),
    .EXP_W   (EXP_W),
    .FRAC_W  (FRAC_W),
    .NUM_W   (NUM_W)
  ) u_aggregation (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .start_up         (aggregation_start_up),
    .start_down       (aggregation_start_down),
    .busy             (),
    .done             (aggregation_done),
    .similarity_table (working_table),
    .order_p1_en      (aggregation_order_en),
    .order_p1_addr    (aggregation_order_addr),
    .order_p1_rdata   (order_p1_rdata),
    .weights_p1_en    (aggregation_weights_en),
    .weights_p1_addr  (aggregation_weights_addr),
    .weights_p1_rdata (aggregation_weights_rdata),
    .pixels_p1_en     (aggregation_pixels_en),
    .pixels_p1_addr   (aggregation_pixels_addr),
    .pixels_p1_rdata  (aggregation_pixels_rdata),
    .sums_0_p0_en     (aggregation_sums_0_p0_en),
    .sums_0_p0_we     (aggregation_sums_0_p0_we),
    .sums_0_p0_wmask  (aggregation_sums_0_p0_wmask),
    .sums_0_p0_addr   (aggregation_sums_0_p0_addr),
    .sums_0_p0_wdata  (aggregation_sums_0_p0_wdata),
    .sums_0_p0_rdata  (sums_0_p0_rdata),
    .sums_0_p1_en     (aggregation_sums_0_p1_en),
    .sums_0_p1_addr   (aggregation_sums_0_p1_addr),
    .sums_0_p1_rdata  (sums_0_p1_rdata),
    .sums_1_p0_en     (aggregation_sums_1_p0_en),
    .sums_1_p0_we     (aggregation_sums_1_p0_we),
    .sums_1_p0_wmask  (aggregation_sums_1_p0_wmask),
    .sums_1_p0_addr   (aggregation_sums_1_p0_addr),
    .sums_1_p0_wdata  (aggregation_sums_1_p0_wdata),
    .sums_1_p0_rdata  (sums_1_p0_rdata),
    .sums_1_p1_en     (aggregation_sums_1_p1_en),
    .sums_1_p1_addr   (aggregation_sums_1_p1_addr),
    .sums_1_p1_rdata  (sums_1_p1_rdata)
  );

  // ============================================================================
  // Output stage
  // ============================================================================
  logic        output_pixels_en;
  logic [9:0]  output_pixels_addr;
  logic [7:0]  output_pixels_rdata;
  logic        output_sums_0_en;
  logic [8:0]  output_sums_0_addr;
  logic        output_sums_1_en;
  logic [8:0]  output_sums_1_addr;

  assign output_pixels_rdata = traverse_buffer ? pixels_1_p1_rdata : pixels_0_p1_rdata;

  output_stage #(
    .EXP_W  (EXP_W),
    .FRAC_W (FRAC_W),
    .NUM_W  (NUM_W)
  ) u_output_stage (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start           (output_start),
    .busy            (),
    .done            (output_done),
    .pixels_p1_en    (output_pixels_en),
    .pixels_p1_addr  (output_pixels_addr),
    .pixels_p1_rdata (output_pixels_rdata),
    .sums_0_p1_en    (output_sums_0_en),
    .sums_0_p1_addr  (output_sums_0_addr),
    .sums_0_p1_rdata (sums_0_p1_rdata),
    .sums_1_p1_en    (output_sums_1_en),
    .sums_1_p1_addr  (output_sums_1_addr),
    .sums_1_p1_rdata (sums_1_p1_rdata),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last)
  );

  // ============================================================================
  // Port selection
  // ============================================================================
  // Each request is gated by the phase that owns the port, so a unit that is
  // idle or working on the other buffer never reaches the macro.

  // Weights, port 0: ingest, tree bits, sequencer
  port_mux #(
    .SOURCES (3),
    .WIDTH   (47)
  ) u_weights_0_p0_mux (
    .select  ({buffer_traverse[0] & sequencing, buffer_construct[0] & joining, buffer_ingest[0]}),
    .request ({sequencer_weights_p0_en, 1'b0, 4'b0, sequencer_weights_p0_addr, 32'b0,
               union_weights_en, union_weights_we, union_weights_wmask, union_weights_addr, union_weights_wdata,
               ingest_weights_en, ingest_weights_we, ingest_weights_wmask, ingest_weights_addr, ingest_weights_wdata}),
    .port    ({weights_0_p0_en, weights_0_p0_we, weights_0_p0_wmask, weights_0_p0_addr, weights_0_p0_wdata})
  );

  port_mux #(
    .SOURCES (3),
    .WIDTH   (47)
  ) u_weights_1_p0_mux (
    .select  ({buffer_traverse[1] & sequencing, buffer_construct[1] & joining, buffer_ingest[1]}),
    .request ({sequencer_weights_p0_en, 1'b0, 4'b0, sequencer_weights_p0_addr, 32'b0,
               union_weights_en, union_weights_we, union_weights_wmask, union_weights_addr, union_weights_wdata,
               ingest_weights_en, ingest_weights_we, ingest_weights_wmask, ingest_weights_addr, ingest_weights_wdata}),
    .port    ({weights_1_p0_en, weights_1_p0_we, weights_1_p0_wmask, weights_1_p0_addr, weights_1_p0_wdata})
  );

  // Weights, port 1: edge sort, sequencer, aggregation
  port_mux #(
    .SOURCES (3),
    .WIDTH   (10)
  ) u_weights_0_p1_mux (
    .select  ({buffer_traverse[0] & aggregating, buffer_traverse[0] & sequencing, buffer_construct[0] & sorting}),
    .request ({aggregation_weights_en, aggregation_weights_addr,
               sequencer_weights_p1_en, sequencer_weights_p1_addr,
               sort_weights_en, sort_weights_addr}),
    .port    ({weights_0_p1_en, weights_0_p1_addr})
  );

  port_mux #(
    .SOURCES (3),
    .WIDTH   (10)
  ) u_weights_1_p1_mux (
    .select  ({buffer_traverse[1] & aggregating, buffer_traverse[1] & sequencing, buffer_construct[1] & sorting}),
    .request ({aggregation_weights_en, aggregation_weights_addr,
               sequencer_weights_p1_en, sequencer_weights_p1_addr,
               sort_weights_en, sort_weights_addr}),
    .port    ({weights_1_p1_en, weights_1_p1_addr})
  );

  // Pixels, port 0: ingest
  port_mux #(
    .SOURCES (1),
    .WIDTH   (21)
  ) u_pixels_0_p0_mux (
    .select  (buffer_ingest[0]),
    .request ({ingest_pixels_en, ingest_pixels_we, ingest_pixels_wmask, ingest_pixels_addr, ingest_pixels_wdata}),
    .port    ({pixels_0_p0_en, pixels_0_p0_we, pixels_0_p0_wmask, pixels_0_p0_addr, pixels_0_p0_wdata})
  );

  port_mux #(
    .SOURCES (1),
    .WIDTH   (21)
  ) u_pixels_1_p0_mux (
    .select  (buffer_ingest[1]),
    .request ({ingest_pixels_en, ingest_pixels_we, ingest_pixels_wmask, ingest_pixels_addr, ingest_pixels_wdata}),
    .port    ({pixels_1_p0_en, pixels_1_p0_we, pixels_1_p0_wmask, pixels_1_p0_addr, pixels_1_p0_wdata})
  );

  // Pixels, port 1: aggregation, output
  port_mux #(
    .SOURCES (2),
    .WIDTH   (11)
  ) u_pixels_0_p1_mux (
    .select  ({buffer_traverse[0] & draining, buffer_traverse[0] & aggregating}),
    .request ({output_pixels_en, output_pixels_addr,
               aggregation_pixels_en, aggregation_pixels_addr}),
    .port    ({pixels_0_p1_en, pixels_0_p1_addr})
  );

  port_mux #(
    .SOURCES (2),
    .WIDTH   (11)
  ) u_pixels_1_p1_mux (
    .select  ({buffer_traverse[1] & draining, buffer_traverse[1] & aggregating}),
    .request ({output_pixels_en, output_pixels_addr,
               aggregation_pixels_en, aggregation_pixels_addr}),
    .port    ({pixels_1_p1_en, pixels_1_p1_addr})
  );

  // Sorted edges, port 0: edge sort, union-find
  port_mux #(
    .SOURCES (2),
    .WIDTH   (47)
  ) u_sorted_edges_0_p0_mux (
    .select  ({joining, sorting}),
    .request ({union_right_en, 1'b0, 4'b0, union_right_addr, 32'b0,
               sort_right_en, sort_right_we, sort_right_wmask, sort_right_addr, sort_right_wdata}),
    .port    ({sorted_edges_0_p0_en, sorted_edges_0_p0_we, sorted_edges_0_p0_wmask, sorted_edges_0_p0_addr, sorted_edges_0_p0_wdata})
  );

  port_mux #(
    .SOURCES (2),
    .WIDTH   (47)
  ) u_sorted_edges_1_p0_mux (
    .select  ({joining, sorting}),
    .request ({union_down_en, 1'b0, 4'b0, union_down_addr, 32'b0,
               sort_down_en, sort_down_we, sort_down_wmask, sort_down_addr, sort_down_wdata}),
    .port    ({sorted_edges_1_p0_en, sorted_edges_1_p0_we, sorted_edges_1_p0_wmask, sorted_edges_1_p0_addr, sorted_edges_1_p0_wdata})
  );

  // Order, port 1: sequencer queue, aggregation
  port_mux #(
    .SOURCES (2),
    .WIDTH   (10)
  ) u_order_p1_mux (
    .select  ({aggregating, sequencing}),
    .request ({aggregation_order_en, aggregation_order_addr,
               sequencer_order_p1_en, sequencer_order_p1_addr}),
    .port    ({order_p1_en, order_p1_addr})
  );

  // Sums, port 0: sequencer clear, aggregation
  port_mux #(
    .SOURCES (2),
    .WIDTH   (47)
  ) u_sums_0_p0_mux (
    .select  ({aggregating, sequencing}),
    .request ({aggregation_sums_0_p0_en, aggregation_sums_0_p0_we, aggregation_sums_0_p0_wmask, aggregation_sums_0_p0_addr, aggregation_sums_0_p0_wdata,
               sequencer_sums_0_en, sequencer_sums_0_we, sequencer_sums_0_wmask, sequencer_sums_0_addr, sequencer_sums_0_wdata}),
    .port    ({sums_0_p0_en, sums_0_p0_we, sums_0_p0_wmask, sums_0_p0_addr, sums_0_p0_wdata})
  );

  port_mux #(
    .SOURCES (2),
    .WIDTH   (47)
  ) u_sums_1_p0_mux (
    .select  ({aggregating, sequencing}),
    .request ({aggregation_sums_1_p0_en, aggregation_sums_1_p0_we, aggregation_sums_1_p0_wmask, aggregation_sums_1_p0_addr, aggregation_sums_1_p0_wdata,
               sequencer_sums_1_en, sequencer_sums_1_we, sequencer_sums_1_wmask, sequencer_sums_1_addr, sequencer_sums_1_wdata}),
    .port    ({sums_1_p0_en, sums_1_p0_we, sums_1_p0_wmask, sums_1_p0_addr, sums_1_p0_wdata})
  );

  // Sums, port 1: aggregation, output
  port_mux #(
    .SOURCES (2),
    .WIDTH   (10)
  ) u_sums_0_p1_mux (
    .select  ({draining, aggregating}),
    .request ({output_sums_0_en, output_sums_0_addr,
               aggregation_sums_0_p1_en, aggregation_sums_0_p1_addr}),
    .port    ({sums_0_p1_en, sums_0_p1_addr})
  );

  port_mux #(
    .SOURCES (2),
    .WIDTH   (10)
  ) u_sums_1_p1_mux (
    .select  ({draining, aggregating}),
    .request ({output_sums_1_en, output_sums_1_addr,
               aggregation_sums_1_p1_en, aggregation_sums_1_p1_addr}),
    .port    ({sums_1_p1_en, sums_1_p1_addr})
  );

  // ============================================================================
  // Memories
  // ============================================================================
  sram_512x32 u_sorted_edges_0 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (sorted_edges_0_p0_en),
    .p0_we        (sorted_edges_0_p0_we),
    .p0_wmask     (sorted_edges_0_p0_wmask),
    .p0_addr      (sorted_edges_0_p0_addr),
    .p0_wdata     (sorted_edges_0_p0_wdata),
    .p0_rdata     (sorted_edges_0_p0_rdata),
    .p0_rdata_raw (),
    .p1_en        (1'b0),
    .p1_addr      (9'b0),
    .p1_rdata     (),
    .p1_rdata_raw ()
  );

  sram_512x32 u_sorted_edges_1 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (sorted_edges_1_p0_en),
    .p0_we        (sorted_edges_1_p0_we),
    .p0_wmask     (sorted_edges_1_p0_wmask),
    .p0_addr      (sorted_edges_1_p0_addr),
    .p0_wdata     (sorted_edges_1_p0_wdata),
    .p0_rdata     (sorted_edges_1_p0_rdata),
    .p0_rdata_raw (),
    .p1_en        (1'b0),
    .p1_addr      (9'b0),
    .p1_rdata     (),
    .p1_rdata_raw ()
  );

  sram_512x32 u_parents (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (parents_p0_en),
    .p0_we        (parents_p0_we),
    .p0_wmask     (parents_p0_wmask),
    .p0_addr      (parents_p0_addr),
    .p0_wdata     (parents_p0_wdata),
    .p0_rdata     (parents_p0_rdata),
    .p0_rdata_raw (parents_p0_rdata_raw),
    .p1_en        (parents_p1_en),
    .p1_addr      (parents_p1_addr),
    .p1_rdata     (parents_p1_rdata),
    .p1_rdata_raw (parents_p1_rdata_raw)
  );

  sram_512x32 u_weights_0 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (weights_0_p0_en),
    .p0_we        (weights_0_p0_we),
    .p0_wmask     (weights_0_p0_wmask),
    .p0_addr      (weights_0_p0_addr),
    .p0_wdata     (weights_0_p0_wdata),
    .p0_rdata     (weights_0_p0_rdata),
    .p0_rdata_raw (),
    .p1_en        (weights_0_p1_en),
    .p1_addr      (weights_0_p1_addr),
    .p1_rdata     (weights_0_p1_rdata),
    .p1_rdata_raw ()
  );

  sram_512x32 u_weights_1 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (weights_1_p0_en),
    .p0_we        (weights_1_p0_we),
    .p0_wmask     (weights_1_p0_wmask),
    .p0_addr      (weights_1_p0_addr),
    .p0_wdata     (weights_1_p0_wdata),
    .p0_rdata     (weights_1_p0_rdata),
    .p0_rdata_raw (),
    .p1_en        (weights_1_p1_en),
    .p1_addr      (weights_1_p1_addr),
    .p1_rdata     (weights_1_p1_rdata),
    .p1_rdata_raw ()
  );

  sram_1024x8 u_pixels_0 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (pixels_0_p0_en),
    .p0_we        (pixels_0_p0_we),
    .p0_wmask     (pixels_0_p0_wmask),
    .p0_addr      (pixels_0_p0_addr),
    .p0_wdata     (pixels_0_p0_wdata),
    .p0_rdata     (),
    .p0_rdata_raw (),
    .p1_en        (pixels_0_p1_en),
    .p1_addr      (pixels_0_p1_addr),
    .p1_rdata     (pixels_0_p1_rdata),
    .p1_rdata_raw ()
  );

  sram_1024x8 u_pixels_1 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (pixels_1_p0_en),
    .p0_we        (pixels_1_p0_we),
    .p0_wmask     (pixels_1_p0_wmask),
    .p0_addr      (pixels_1_p0_addr),
    .p0_wdata     (pixels_1_p0_wdata),
    .p0_rdata     (),
    .p0_rdata_raw (),
    .p1_en        (pixels_1_p1_en),
    .p1_addr      (pixels_1_p1_addr),
    .p1_rdata     (pixels_1_p1_rdata),
    .p1_rdata_raw ()
  );

  sram_512x32 u_order (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (order_p0_en),
    .p0_we        (order_p0_we),
    .p0_wmask     (order_p0_wmask),
    .p0_addr      (order_p0_addr),
    .p0_wdata     (order_p0_wdata),
    .p0_rdata     (),
    .p0_rdata_raw (),
    .p1_en        (order_p1_en),
    .p1_addr      (order_p1_addr),
    .p1_rdata     (order_p1_rdata),
    .p1_rdata_raw ()
  );

  sram_512x32 u_sums_0 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (sums_0_p0_en),
    .p0_we        (sums_0_p0_we),
    .p0_wmask     (sums_0_p0_wmask),
    .p0_addr      (sums_0_p0_addr),
    .p0_wdata     (sums_0_p0_wdata),
    .p0_rdata     (sums_0_p0_rdata),
    .p0_rdata_raw (),
    .p1_en        (sums_0_p1_en),
    .p1_addr      (sums_0_p1_addr),
    .p1_rdata     (sums_0_p1_rdata),
    .p1_rdata_raw ()
  );

  sram_512x32 u_sums_1 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .p0_en        (sums_1_p0_en),
    .p0_we        (sums_1_p0_we),
    .p0_wmask     (sums_1_p0_wmask),
    .p0_addr      (sums_1_p0_addr),
    .p0_wdata     (sums_1_p0_wdata),
    .p0_rdata     (sums_1_p0_rdata),
    .p0_rdata_raw (),
    .p1_en        (sums_1_p1_en),
    .p1_addr      (sums_1_p1_addr),
    .p1_rdata     (sums_1_p1_rdata),
    .p1_rdata_raw ()
  );

endmodule
