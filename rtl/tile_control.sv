// ==============================================================================
// tile_control.sv              Tile buffer states and unit sequencing
// ==============================================================================

module tile_control (
  input  logic       clk,
  input  logic       rst_n,

  output logic       ingest_start,
  input  logic       ingest_busy,

  output logic       sort_start,
  input  logic       sort_done,
  output logic       union_init_start,
  output logic       union_start,
  input  logic       union_busy,
  input  logic       union_done,

  output logic       sequencer_start,
  input  logic       sequencer_done,
  output logic       aggregation_start_up,
  output logic       aggregation_start_down,
  input  logic       aggregation_done,
  output logic       output_start,
  input  logic       output_done,

  output logic [1:0] buffer_ingest,
  output logic [1:0] buffer_construct,
  output logic [1:0] buffer_traverse,
  output logic       construct_buffer,
  output logic       traverse_buffer,
  output logic       sorting,
  output logic       joining,
  output logic       sequencing,
  output logic       aggregating,
  output logic       draining,

  output logic       construction_busy,
  output logic       traversal_busy
);

  typedef enum logic [2:0] {
    FREE,
    INGEST,
    BUILT_WAIT,
    CONSTRUCT,
    READY,
    TRAVERSE
  } buffer_state_t;

  typedef enum logic [1:0] {
    SEQUENCE,
    PASS_UP,
    PASS_DOWN,
    OUTPUT
  } traverse_phase_t;

  buffer_state_t   state [2];
  traverse_phase_t traverse_phase;
  logic            ingest_buffer;
  logic            sort_finished;
  logic            ingest_busy_q;

  logic [1:0]      is_free;
  logic [1:0]      is_built;
  logic [1:0]      is_ready;
  logic            ingest_active;
  logic            ingest_finished;
  logic            launch_ingest;
  logic            launch_construct;
  logic            launch_join;
  logic            launch_traverse;
  logic            free_buffer;
  logic            built_buffer;
  logic            ready_buffer;

  // ----------------------------------------------------------------------------
  // Buffer decode
  // ----------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : decode
    assign is_free[b]          = (state[b] == FREE);
    assign is_built[b]         = (state[b] == BUILT_WAIT);
    assign is_ready[b]         = (state[b] == READY);
    assign buffer_ingest[b]    = (state[b] == INGEST);
    assign buffer_construct[b] = (state[b] == CONSTRUCT);
    assign buffer_traverse[b]  = (state[b] == TRAVERSE);
  end

  // Only one buffer can wait in each state, and buffer 0 is taken first when
  // both are free.
  assign free_buffer  = ~is_free[0];
  assign built_buffer = is_built[1];
  assign ready_buffer = is_ready[1];

  // Ingest signals its end only by dropping busy. Union-find signals the end
  // of its parent initialisation the same way, so the join waits for both the
  // sort done pulse and union-find idle.
  assign ingest_active   = |buffer_ingest;
  assign ingest_finished = ingest_active && ingest_busy_q && !ingest_busy;

  assign launch_ingest    = (|is_free) && !ingest_active;
  assign launch_construct = (|is_built) && !construction_busy;
  assign launch_join      = construction_busy && sorting && sort_finished && !union_busy;
  assign launch_traverse  = (|is_ready) && !traversal_busy;

  // ----------------------------------------------------------------------------
  // Buffer states
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]      <= FREE;
      state[1]      <= FREE;
      ingest_buffer <= 1'b0;
      ingest_busy_q <= 1'b0;
      ingest_start  <= 1'b0;
    end else begin
      ingest_busy_q <= ingest_busy;
      ingest_start  <= launch_ingest;

      if (launch_ingest) begin
        state[free_buffer] <= INGEST;
        ingest_buffer      <= free_buffer;
      end

      if (ingest_finished) begin
        state[ingest_buffer] <= BUILT_WAIT;
      end

      if (launch_construct) begin
        state[built_buffer] <= CONSTRUCT;
      end

      if (joining && union_done) begin
        state[construct_buffer] <= READY;
      end

      if (launch_traverse) begin
        state[ready_buffer] <= TRAVERSE;
      end

      if (traversal_busy && output_done) begin
        state[traverse_buffer] <= FREE;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Construction
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      construction_busy <= 1'b0;
      construct_buffer  <= 1'b0;
      sorting           <= 1'b0;
      joining           <= 1'b0;
      sort_finished     <= 1'b0;
      sort_start        <= 1'b0;
      union_init_start  <= 1'b0;
      union_start       <= 1'b0;
    end else begin
      sort_start       <= launch_construct;
      union_init_start <= launch_construct;
      union_start      <= launch_join;

      if (launch_construct) begin
        construction_busy <= 1'b1;
        construct_buffer  <= built_buffer;
        sorting           <= 1'b1;
        sort_finished     <= 1'b0;
      end else if (sort_done) begin
        sort_finished <= 1'b1;
      end

      if (launch_join) begin
        sorting <= 1'b0;
        joining <= 1'b1;
      end

      if (joining && union_done) begin
        joining           <= 1'b0;
        construction_busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Traversal
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traversal_busy         <= 1'b0;
      traverse_buffer        <= 1'b0;
      traverse_phase         <= SEQUENCE;
      sequencer_start        <= 1'b0;
      aggregation_start_up   <= 1'b0;
      aggregation_start_down <= 1'b0;
      output_start           <= 1'b0;
    end else begin
      sequencer_start        <= launch_traverse;
      aggregation_start_up   <= traversal_busy && traverse_phase == SEQUENCE && sequencer_done;
      aggregation_start_down <= traversal_busy && traverse_phase == PASS_UP && aggregation_done;
      output_start           <= traversal_busy && traverse_phase == PASS_DOWN && aggregation_done;

      if (launch_traverse) begin
        traversal_busy  <= 1'b1;
        traverse_buffer <= ready_buffer;
        traverse_phase  <= SEQUENCE;
      end else if (traversal_busy) begin
        case (traverse_phase)
          SEQUENCE:  if (sequencer_done)   traverse_phase <= PASS_UP;
          PASS_UP:   if (aggregation_done) traverse_phase <= PASS_DOWN;
          PASS_DOWN: if (aggregation_done) traverse_phase <= OUTPUT;
          default:   if (output_done)      traversal_busy <= 1'b0;
        endcase
      end
    end
  end

  assign sequencing  = traversal_busy && traverse_phase == SEQUENCE;
  assign aggregating = traversal_busy && (traverse_phase == PASS_UP || traverse_phase == PASS_DOWN);
  assign draining    = traversal_busy && traverse_phase == OUTPUT;

endmodule
