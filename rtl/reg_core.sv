// ==============================================================================
// reg_core.sv                  Core half of the register crossing
// ==============================================================================

module reg_core #(
  parameter int BUCKETS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 quiesce,
  input  logic                 core_rst_n,
  input  logic                 core_quiesce,
  input  logic                 test_mode,

  input  logic                 commit_req,
  output logic                 commit_ack,
  input  logic [BUCKETS*8-1:0] loaded_table,
  output logic [BUCKETS*8-1:0] working_table,
  input  logic                 traversal_busy,

  input  logic                 access_req,
  input  logic                 access_write,
  input  logic [2:0]           access_address,
  input  logic [1:0]           access_clear,
  output logic                 access_ack,
  output logic [31:0]          access_rdata,

  input  logic                 short_tile,
  input  logic                 long_tile,
  input  logic                 tile_sent,
  output logic                 short_seen,
  output logic                 long_seen,
  output logic                 core_running
);

  logic        commit_req_sync;
  logic        access_req_sync;
  logic        copy;
  logic        perform;
  logic        table_clk;
  logic [31:0] tiles_out;
  logic [15:0] short_count;
  logic [15:0] long_count;
  logic [31:0] read_value;
  logic        short_event;
  logic        long_event;
  logic        tile_event;

  // ----------------------------------------------------------------------------
  // Synchronizers from clk_reg
  // ----------------------------------------------------------------------------
  sync_bit u_sync_commit_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  sync_bit u_sync_access_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (access_req_sync)
  );

  // ----------------------------------------------------------------------------
  // Core state
  // ----------------------------------------------------------------------------
  // The early warning covers the whole core reset, and this flop follows it by
  // one cycle, so it falls before the reset asserts and rises after release.
  // It is on the core reset, so a register reset leaves STATUS[6] alone.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= ~core_quiesce;
    end
  end

  // ----------------------------------------------------------------------------
  // Commit
  // ----------------------------------------------------------------------------
  assign copy = commit_req_sync && !commit_ack && !traversal_busy && !quiesce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (copy) begin
      commit_ack <= 1'b1;
    end else if (!commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gclk        (table_clk)
  );

  // Working table has no reset
  always_ff @(posedge table_clk) begin
    working_table <= loaded_table;
  end

  // ----------------------------------------------------------------------------
  // Register accesses
  // ----------------------------------------------------------------------------
  // An access is performed and acknowledged only while the core is running, so
  // a core reset delays it and never drops or repeats it.
  assign perform = access_req_sync && !access_ack && core_running && !quiesce;

  always_comb begin
    case (access_address)
      3'h3:    read_value = tiles_out;
      3'h4:    read_value = {16'b0, short_count};
      3'h5:    read_value = {16'b0, long_count};
      default: read_value = 32'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (perform) begin
      access_ack <= 1'b1;
    end else if (!access_req_sync) begin
      access_ack <= 1'b0;
    end
  end

  // The read data has no reset. This half enters the register reset before
  // reg_port, which may still take the acknowledge, so the data must stay
  // as read until the next access.
  always_ff @(posedge clk) begin
    if (perform) begin
      access_rdata <= access_write ? 32'b0 : read_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Sticky flags and counters
  // ----------------------------------------------------------------------------
  // The transfer strobes come straight from the stream handshakes and are
  // registered here, since the core reset can clear the stream logic in the
  // cycle after a transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_event <= 1'b0;
      long_event  <= 1'b0;
      tile_event  <= 1'b0;
    end else begin
      short_event <= short_tile;
      long_event  <= long_tile;
      tile_event  <= tile_sent;
    end
  end

  // A tile event in the cycle of a clear wins, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_seen <= 1'b0;
      long_seen  <= 1'b0;
    end else begin
      if (short_event) begin
        short_seen <= 1'b1;
      end else if (perform && access_write && access_clear[0]) begin
        short_seen <= 1'b0;
      end

      if (long_event) begin
        long_seen <= 1'b1;
      end else if (perform && access_write && access_clear[1]) begin
        long_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_out   <= 32'b0;
      short_count <= 16'b0;
      long_count  <= 16'b0;
    end else begin
      if (tile_event) begin
        tiles_out <= tiles_out + 32'd1;
      end

      if (short_event && short_count != 16'hffff) begin
        short_count <= short_count + 16'd1;
      end

      if (long_event && long_count != 16'hffff) begin
        long_count <= long_count + 16'd1;
      end
    end
  end

endmodule
