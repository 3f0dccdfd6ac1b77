// ==============================================================================
// reg_port.sv                  Register port and loaded similarity table
// ==============================================================================

module reg_port #(
  parameter int BUCKETS = 64,
  parameter int EXP_W   = 8,
  parameter int FRAC_W  = 11,
  parameter int NUM_W   = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 quiesce,

  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [7:0]           reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  output logic [BUCKETS*8-1:0] loaded_table,
  output logic                 commit_req,
  input  logic                 commit_ack,

  output logic                 access_req,
  output logic                 access_write,
  output logic [2:0]           access_address,
  output logic [1:0]           access_clear,
  input  logic                 access_ack,
  input  logic [31:0]          access_rdata,

  input  logic                 short_seen,
  input  logic                 long_seen,
  input  logic                 traversal_busy,
  input  logic                 construction_busy,
  input  logic                 core_running
);

  // ----------------------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_COMMIT      = 8'h01;
  localparam logic [7:0]  ADDR_STATUS      = 8'h02;
  localparam logic [7:0]  ADDR_TILES_OUT   = 8'h03;
  localparam logic [7:0]  ADDR_SHORT_COUNT = 8'h04;
  localparam logic [7:0]  ADDR_LONG_COUNT  = 8'h05;
  localparam logic [7:0]  ADDR_CONFIG      = 8'h06;
  localparam logic [31:0] ID_VALUE         = 32'h5344_5055;
  localparam logic [31:0] CONFIG_VALUE     = {NUM_W[7:0], FRAC_W[7:0], EXP_W[7:0], BUCKETS[7:0]};
  localparam int          INDEX_W          = $clog2(BUCKETS);

  typedef enum logic [1:0] {
    IDLE,
    CROSSING,
    ACKED
  } state_t;

  state_t             state;
  logic [7:0]         table_entry [BUCKETS];
  logic               commit_pending;
  logic               table_refused;

  logic               commit_ack_sync;
  logic               access_ack_sync;
  logic               short_seen_sync;
  logic               long_seen_sync;
  logic               traversal_busy_sync;
  logic               construction_busy_sync;
  logic               core_running_sync;

  logic               start;
  logic               complete;
  logic               is_table;
  logic [6:0]         table_index;
  logic [INDEX_W-1:0] entry;
  logic               table_present;
  logic               needs_core;
  logic [31:0]        status_value;
  logic [31:0]        local_rdata;

  // ----------------------------------------------------------------------------
  // Synchronizers from clk_core
  // ----------------------------------------------------------------------------
  // STATUS is read on this side from these level copies, so it answers while
  // the core is in reset and can report that reset in bit 6. The copies have
  // no reset, so they hold the core's state through a register reset and are
  // right in the first access after it.
  sync_bit u_sync_commit_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  sync_bit u_sync_access_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  sync_bit #(
    .RESET (1'b0)
  ) u_sync_short_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (short_seen),
    .q     (short_seen_sync)
  );

  sync_bit #(
    .RESET (1'b0)
  ) u_sync_long_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (long_seen),
    .q     (long_seen_sync)
  );

  sync_bit #(
    .RESET (1'b0)
  ) u_sync_traversal_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (traversal_busy),
    .q     (traversal_busy_sync)
  );

  sync_bit #(
    .RESET (1'b0)
  ) u_sync_construction_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (construction_busy),
    .q     (construction_busy_sync)
  );

  sync_bit #(
    .RESET (1'b0)
  ) u_sync_core_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_running_sync)
  );

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------
  assign is_table      = reg_addr[7];
  assign table_index   = reg_addr[6:0];
  assign entry         = reg_addr[INDEX_W-1:0];
  assign table_present = is_table && (32'(table_index) < BUCKETS);

  // STATUS writes and counter reads are performed by the clk_core half. A new
  // one starts only after the acknowledge of the previous one has returned to
  // zero.
  assign needs_core = reg_we ? (reg_addr == ADDR_STATUS)
                             : (reg_addr == ADDR_TILES_OUT ||
                                reg_addr == ADDR_SHORT_COUNT ||
                                reg_addr == ADDR_LONG_COUNT);

  assign start = (state == IDLE) && reg_req && !quiesce && !(needs_core && access_ack_sync);

  // No access completes once a register reset is on its way, so an
  // acknowledge never rises in the cycles before the reset clears it.
  assign complete = (state == CROSSING) && access_ack_sync && !quiesce;

  assign status_value = {25'b0,
                         ~core_running_sync,
                         construction_busy_sync,
                         traversal_busy_sync,
                         commit_pending,
                         table_refused,
                         long_seen_sync,
                         short_seen_sync};

  always_comb begin
    local_rdata = 32'b0;
    if (table_present) begin
      local_rdata = {24'b0, table_entry[entry]};
    end else begin
      case (reg_addr)
        ADDR_ID:     local_rdata = ID_VALUE;
        ADDR_COMMIT: local_rdata = {31'b0, commit_pending};
        ADDR_STATUS: local_rdata = status_value;
        ADDR_CONFIG: local_rdata = CONFIG_VALUE;
        default:     local_rdata = 32'b0;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      reg_ack        <= 1'b0;
      reg_rdata      <= 32'b0;
      access_req     <= 1'b0;
      access_write   <= 1'b0;
      access_address <= 3'b0;
      access_clear   <= 2'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && needs_core) begin
            access_req     <= 1'b1;
            access_write   <= reg_we;
            access_address <= reg_addr[2:0];
            access_clear   <= reg_wdata[1:0];
            state          <= CROSSING;
          end else if (start) begin
            reg_ack   <= 1'b1;
            reg_rdata <= reg_we ? 32'b0 : local_rdata;
            state     <= ACKED;
          end
        end

        CROSSING: begin
          if (complete) begin
            access_req <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= access_rdata;
            state      <= ACKED;
          end
        end

        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Table, commit and refused flag
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUCKETS; b++) begin
        table_entry[b] <= 8'b0;
      end
    end else if (start && reg_we && table_present && !commit_pending) begin
      table_entry[entry] <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_refused <= 1'b0;
    end else if (start && reg_we && table_present && commit_pending) begin
      table_refused <= 1'b1;
    end else if (complete && access_write && reg_wdata[2]) begin
      table_refused <= 1'b0;
    end
  end

  // The request drops as soon as a reset is on its way, so the clk_core half
  // never copies the table while the reset clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_req     <= 1'b0;
    end else begin
      if (start && reg_we && reg_addr == ADDR_COMMIT && reg_wdata[0] && !commit_pending) begin
        commit_pending <= 1'b1;
      end else if (commit_req && commit_ack_sync) begin
        commit_pending <= 1'b0;
      end

      if (quiesce || commit_ack_sync) begin
        commit_req <= 1'b0;
      end else if (commit_pending) begin
        commit_req <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      loaded_table[b*8 +: 8] = table_entry[b];
    end
  end

endmodule
