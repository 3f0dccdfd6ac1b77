// ==============================================================================
// sawatch_dpu_tb.sv            Sawatch-DPU top-level self-checking testbench
// ==============================================================================
`timescale 1ns/1ps

module sawatch_dpu_tb;

  // ============================================================================
  // Constants
  // ============================================================================
  localparam int          TILE_PIXELS  = 1024;
  localparam int          LINES_MAX    = 65536;
  localparam int          OUTPUTS_MAX  = 65536;
  localparam int          TILES_MAX    = 64;
  localparam int          SLOTS        = 16;
  localparam int          RESULTS_MAX  = 512;
  localparam int          EVENTS_MAX   = 1024;
  localparam int          RESETS_MAX   = 512;
  localparam int          ERRORS_MAX   = 20;
  localparam int          PRINTS_MAX   = 5;
  localparam int          RESET_EDGES  = 8;
  localparam int          REG_TIMEOUT  = 1000;
  localparam int          POLLS_MAX    = 5000;
  localparam real         REG_PERIOD   = 40.0;
  localparam real         CORE_PHASE   = 1.3;
  localparam real         REG_PHASE    = 7.1;
  localparam real         SAMPLE_LEAD  = 0.1;
  localparam real         COUNT_SLACK  = 1250.0;
  localparam real         IDLE_NS      = 2000.0;
  localparam int          EXP_W        = 8;
  localparam int          FRAC_W       = 11;
  localparam int          NUM_W        = 13;
  localparam logic [31:0] ID_VALUE     = 32'h5344_5055;

  // register map
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_COMMIT  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_TILES   = 8'h03;
  localparam logic [7:0]  ADDR_SHORT   = 8'h04;
  localparam logic [7:0]  ADDR_LONG    = 8'h05;
  localparam logic [7:0]  ADDR_CONFIG  = 8'h06;
  localparam logic [7:0]  ADDR_TABLE   = 8'h80;

  // expected table of a tile
  localparam int          TABLE_A      = 0;
  localparam int          TABLE_B      = 1;
  localparam int          TABLE_EITHER = 2;

  // matcher pacing and frame writer readiness
  localparam int          PACE_FULL    = 0;
  localparam int          PACE_RANDOM  = 1;
  localparam int          PACE_EVERY   = 2;
  localparam int          READY_HIGH   = 0;
  localparam int          READY_RANDOM = 1;
  localparam int          READY_LOW    = 2;
  localparam int          READY_HOLD   = 3;

  // counted events
  localparam int          KIND_TILES   = 0;
  localparam int          KIND_SHORT   = 1;
  localparam int          KIND_LONG    = 2;

  // access held through a register reset
  localparam int          HELD_LOW     = 9;
  localparam int          HELD_LIMIT   = 40;

  // filled band of the overflow case
  localparam int          FILL_SLACK   = 16;

  // ============================================================================
  // Design under test
  // ============================================================================
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        in_valid;
  logic        in_last;
  logic [31:0] in_data;
  wire         in_ready;
  wire         out_valid;
  wire         out_last;
  wire  [15:0] out_data;
  logic        out_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  sawatch_dpu dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ============================================================================
  // Bench state
  // ============================================================================
  // run settings
  string       test_name;
  realtime     watchdog_deadline;
  bit          watchdog_running;
  int          seed;
  real         core_period;
  int          pace_mode;
  int          pace_gap;
  int          ready_mode;
  logic [31:0] rng_state;
  int          errors;

  // case files
  logic [35:0] case_in     [LINES_MAX];
  logic [19:0] case_out    [OUTPUTS_MAX];
  logic [19:0] case_outb   [OUTPUTS_MAX];
  logic [7:0]  case_table  [256];
  logic [7:0]  case_tableb [256];
  logic [31:0] case_meta   [8];
  string       case_name;
  int          case_lines;
  int          case_tiles;
  int          case_short;
  int          case_long;
  int          buckets;
  bit          has_b;
  int          case_tile_first [TILES_MAX];
  int          case_tile_lines [TILES_MAX];

  // matcher stream
  logic [32:0] stream_word [LINES_MAX];
  int          stream_tag  [LINES_MAX];
  int          stream_mode [LINES_MAX];
  int          stream_len;
  int          stream_pos;
  bit          stream_abort_request;
  int          since_transfer;
  int          gap_left;
  int          stall_left;
  int          gate_position;
  longint      gate_cycle;
  longint      last_taken_cycle;
  longint      ready_cycle;

  // framing as the design must see it
  int          frame_count;
  bit          frame_dropping;
  bit          frame_long_counted;
  logic [7:0]  ring_pixel [SLOTS][TILE_PIXELS];
  int          ring_tag   [SLOTS];
  int          ring_mode  [SLOTS];
  bit          ring_zero  [SLOTS];
  int          ring_head;
  int          ring_tail;

  // output tile in progress
  int          out_index;
  realtime     tile_first_time;
  int          tile_bad_a;
  int          tile_bad_b;
  int          tile_bad_rule;
  int          tile_prints;
  int          first_bad_a;
  int          first_bad_b;
  logic [19:0] first_bad_a_expected;
  logic [19:0] first_bad_b_expected;
  logic [16:0] first_bad_a_got;
  logic [16:0] first_bad_b_got;
  longint      first_bad_a_cycle;
  longint      first_bad_b_cycle;
  bit          prev_out_valid;
  bit          prev_out_ready;
  bit          prev_out_last;
  logic [15:0] prev_out_data;

  // finished output tiles
  int          results_count;
  int          result_tag        [RESULTS_MAX];
  int          result_table      [RESULTS_MAX];
  realtime     result_first_time [RESULTS_MAX];
  realtime     result_last_time  [RESULTS_MAX];
  longint      result_last_cycle [RESULTS_MAX];
  int          tiles_checked;
  int          tiles_generic;
  int          tiles_flushed;

  // filled pixels against an expected band
  int          fill_low;
  int          fill_high;
  int          fill_count;
  int          fill_misses;

  // counted events and the register resets that clear them
  realtime     event_time  [3][EVENTS_MAX];
  int          event_count [3];
  realtime     reg_clear_time  [RESETS_MAX];
  int          reg_clear_count;
  realtime     flag_clear_time [2];
  realtime     last_core_fall;
  realtime     last_core_rise;
  realtime     last_reg_fall;
  realtime     last_reg_rise;
  realtime     last_busy_time;

  // core reset as the synchronizer sees it
  longint      core_cycle;
  bit          core_pin_low;
  int          core_low_samples;
  int          core_high_samples;
  int          core_last_low;
  bit          core_in_reset;
  bit          core_quiet;
  bit          core_started;

  // register port
  bit          reg_pin_low;
  int          reg_low_samples;
  int          reg_high_samples;
  int          reg_last_low;
  bit          reg_in_reset;
  bit          reg_quiet;
  bit          reg_started;
  bit          reg_prev_req;
  bit          reg_prev_ack;
  int          reg_acks_this_request;
  int          reg_ack_hold;
  realtime     reg_req_time;
  realtime     reg_ack_time;
  int          reg_latency;
  logic [7:0]  shadow       [128];
  bit          shadow_known [128];
  bit          commit_maybe_pending;
  realtime     commit_ack_time;
  realtime     commit_write_time;
  realtime     pending_zero_time;
  int          status2_expect;
  int          table_write_latency;

  bit          master_request = 1'b0;
  bit          master_we;
  logic [7:0]  master_addr;
  logic [31:0] master_wdata;
  logic [31:0] master_rdata;
  bit          master_aligned;
  bit          master_linger;
  event        core_sample;
  event        reg_sample;

  // ============================================================================
  // Reporting
  // ============================================================================
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
`ifdef UPWARD_LANDING
    upward_landing::report();
    if (upward_landing::failures() != 0)
      fail($sformatf("%0d upward pass nodes missed the landing limit of %0d cycles, %0d faults in the order reads, decisions or sums writes",
                     upward_landing::misses, upward_landing::LIMIT, upward_landing::faults));
    if (upward_landing::passes < tiles_checked + tiles_generic)
      fail($sformatf("the landing monitor saw %0d upward passes for %0d tiles", upward_landing::passes, tiles_checked + tiles_generic));
`endif
    $display("SUMMARY %s: %0d tiles equal to the model, %0d tiles checked for pass-through only, %0d tiles lost to core resets, %0d errors",
             test_name, tiles_checked, tiles_generic, tiles_flushed, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic abort_bench(input string message);
    fail(message);
    finish_bench();
  endtask

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic realtime rmax(input realtime a, input realtime b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // ============================================================================
  // Case files
  // ============================================================================
  task automatic load_case(input string name);
    string base;
    int    count;
    int    tile;
    bit    drop;
    bit    counted;
    bit    last;

    base = {"tests/cases/", name};
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".in.hex"}) ||
        !file_exists({base, ".out.hex"}) || !file_exists({base, ".table.hex"}))
      abort_bench($sformatf("case %s is missing from tests/cases", name));
    case_name = name;
    $readmemh({base, ".meta.hex"}, case_meta);
    case_lines = case_meta[0];
    case_tiles = case_meta[1];
    buckets    = case_meta[2];
    if (case_lines < 1 || case_lines > LINES_MAX || case_tiles < 1 || case_tiles > TILES_MAX ||
        buckets < 32 || buckets > 128)
      abort_bench($sformatf("case %s: meta holds %0d transfers, %0d tiles, %0d buckets", name, case_lines, case_tiles, buckets));
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    $readmemh({base, ".table.hex"}, case_table);
    has_b = file_exists({base, ".outb.hex"}) && file_exists({base, ".tableb.hex"});
    if (has_b) begin
      $readmemh({base, ".outb.hex"}, case_outb);
      $readmemh({base, ".tableb.hex"}, case_tableb);
    end

    // frame the case the way the design must
    count      = 0;
    tile       = 0;
    drop       = 1'b0;
    counted    = 1'b0;
    case_short = 0;
    case_long  = 0;
    for (int line = 0; line < case_lines; line++) begin
      last = case_in[line][32];
      if (drop) begin
        case_tile_lines[tile - 1]++;
        if (!counted)
          case_long++;
        counted = 1'b1;
        if (last)
          drop = 1'b0;
      end else begin
        if (count == 0) begin
          if (tile >= TILES_MAX)
            abort_bench($sformatf("case %s has more than %0d tiles", name, TILES_MAX));
          case_tile_first[tile] = line;
          case_tile_lines[tile] = 0;
        end
        case_tile_lines[tile]++;
        count++;
        if (last || count == TILE_PIXELS) begin
          if (count < TILE_PIXELS)
            case_short++;
          else if (!last) begin
            drop    = 1'b1;
            counted = 1'b0;
          end
          tile++;
          count = 0;
        end
      end
    end
    if (count != 0 || drop || tile != case_tiles || case_short != int'(case_meta[3]) || case_long != int'(case_meta[4]))
      abort_bench($sformatf("case %s frames into %0d tiles (%0d short, %0d long), meta says %0d (%0d, %0d)",
                            name, tile, case_short, case_long, case_tiles, case_meta[3], case_meta[4]));
    for (int index = 0; index < case_tiles * TILE_PIXELS; index++)
      if (case_out[index][16] != ((index % TILE_PIXELS) == TILE_PIXELS - 1) ||
          (has_b && case_outb[index][16] != ((index % TILE_PIXELS) == TILE_PIXELS - 1)))
        abort_bench($sformatf("case %s: expected output line %0d has the wrong last bit", name, index));
    $display("NOTE case %s: %0d transfers, %0d tiles (%0d short, %0d long), %0d buckets, %0d tables",
             name, case_lines, case_tiles, case_short, case_long, buckets, has_b ? 2 : 1);
  endtask

  // ============================================================================
  // Matcher stream building
  // ============================================================================
  task automatic append_tiles(input int first, input int count, input int mode);
    for (int tile = first; tile < first + count; tile++)
      for (int line = 0; line < case_tile_lines[tile]; line++) begin
        stream_word[stream_len] = case_in[case_tile_first[tile] + line][32:0];
        stream_tag[stream_len]  = (line == 0) ? tile : -1;
        stream_mode[stream_len] = mode;
        stream_len++;
      end
  endtask

  // first pixels of a case tile, ended early by in_last
  task automatic append_short(input int tile, input int pixels);
    for (int line = 0; line < pixels; line++) begin
      stream_word[stream_len] = {line == pixels - 1, case_in[case_tile_first[tile] + line][31:0]};
      stream_tag[stream_len]  = -1;
      stream_mode[stream_len] = TABLE_A;
      stream_len++;
    end
  endtask

  // a whole case tile followed by extra pixels up to a late in_last
  task automatic append_long(input int tile, input int extra, input int mode);
    if (case_tile_lines[tile] != TILE_PIXELS)
      abort_bench($sformatf("case tile %0d is not a plain 1024-pixel tile", tile));
    for (int line = 0; line < TILE_PIXELS + extra; line++) begin
      stream_word[stream_len] = {line == TILE_PIXELS + extra - 1, case_in[case_tile_first[tile] + (line % TILE_PIXELS)][31:0]};
      stream_tag[stream_len]  = (line == 0) ? tile : -1;
      stream_mode[stream_len] = mode;
      stream_len++;
    end
  endtask

  // ============================================================================
  // Branching tile
  // ============================================================================
  // The tree is drawn first and the colours are chosen to make it the
  // spanning tree. A path along row 0 and down column 15 reaches an H-tree of
  // four levels, and each of its sixteen leaves ends in two nodes with two
  // children each. That puts 64 nodes with three children each next to each
  // other in one breadth-first level, which fills the order list window
  // faster than it can be written. Every pixel is invalid with disparity 0,
  // so the whole tile must leave as 0x8000, and a node that the walk loses
  // shows the sums of the tile before.
  int          branch_parent [TILE_PIXELS];
  int          branch_depth  [TILE_PIXELS];
  bit          branch_child  [TILE_PIXELS];

  function automatic void branch_link(input int child, input int parent, input bit below_branch);
    branch_parent[child] = parent;
    branch_depth[child]  = branch_depth[parent] + 1;
    branch_child[child]  = below_branch;
  endfunction

  // straight run of `steps` pixels, returns the last one
  function automatic int branch_run(input int from, input int row_step, input int col_step, input int steps);
    int pixel;
    pixel = from;
    for (int step = 0; step < steps; step++) begin
      branch_link(pixel + 32 * row_step + col_step, pixel, 1'b0);
      pixel = pixel + 32 * row_step + col_step;
    end
    return pixel;
  endfunction

  // two pixels left and right of a leaf, each with a branching node above and below
  function automatic void branch_cell(input int leaf);
    int pair;
    int node;
    for (int side = -1; side <= 1; side += 2) begin
      pair = branch_run(leaf, 0, side, 2);
      for (int turn = -1; turn <= 1; turn += 2) begin
        node = pair + 32 * turn;
        branch_link(node, pair, 1'b0);
        branch_link(node - 1, node, 1'b1);
        branch_link(node + 1, node, 1'b1);
        branch_link(node + 32 * turn, node, 1'b1);
      end
    end
  endfunction

  // Tree edges differ by at most `step` in every channel, one bucket below
  // every other edge between tree pixels. The remaining pixels share one
  // colour, one bucket away from the children of the branching nodes and two
  // from everything else, so each of their regions hangs below that level.
  task automatic append_branching_tile();
    int         unit;
    int         step;
    int         pixel;
    int         centre;
    int         across;
    int         down;
    int         quarter;
    int         level;
    int         child_level;
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;

    // a parent of -1 marks a pixel outside the drawn tree
    foreach (branch_parent[index]) begin
      branch_parent[index] = -1;
      branch_depth[index]  = 0;
      branch_child[index]  = 1'b0;
    end
    branch_parent[0] = 0;

    // path to the centre, then the H-tree
    pixel  = branch_run(0, 0, 1, 15);
    centre = branch_run(pixel, 1, 0, 16);
    for (int horizontal = -1; horizontal <= 1; horizontal += 2) begin
      across = branch_run(centre, 0, horizontal, 8);
      for (int vertical = -1; vertical <= 1; vertical += 2) begin
        down = branch_run(across, vertical, 0, 8);
        for (int inner = -1; inner <= 1; inner += 2) begin
          quarter = branch_run(down, 0, inner, 4);
          for (int last = -1; last <= 1; last += 2)
            branch_cell(branch_run(quarter, last, 0, 4));
        end
      end
    end

    // colours
    unit        = 256 / buckets;
    step        = unit - 1;
    child_level = 0;
    foreach (branch_child[index])
      if (branch_child[index])
        child_level = branch_depth[index];
    for (int index = 0; index < TILE_PIXELS; index++) begin
      level = step * ((branch_parent[index] >= 0) ? branch_depth[index] : child_level);
      red   = 8'((level > 240) ? 240 : level);
      green = 8'((level > 240) ? level - 240 : 0);
      if (branch_parent[index] < 0)
        blue = 8'(2 * unit);
      else
        blue = branch_child[index] ? 8'(step) : 8'd0;
      stream_word[stream_len] = {index == TILE_PIXELS - 1, 8'h00, red, green, blue};
      stream_tag[stream_len]  = -1;
      stream_mode[stream_len] = TABLE_A;
      stream_len++;
    end
  endtask

  // ============================================================================
  // Banded tile
  // ============================================================================
  // Every row has one colour, so the right edges fall in bucket 0 and the
  // rows are joined by the down edges of column 0. The first `low_pairs` row
  // pairs step up one bucket each and the others differ by the full range,
  // so the top bucket holds the last down edges and, with more than 16 low
  // pairs, starts past the middle of the sorted list. Every pixel is invalid
  // with disparity 0, so the whole tile must leave as 0x8000, and a row that
  // the tree misses shows the sums of the tile before.
  task automatic append_banded_tile(input int low_pairs);
    int         unit;
    int         red;
    int         green;
    logic [7:0] colour_red [32];
    logic [7:0] colour_green [32];

    unit  = 256 / buckets;
    red   = 128;
    green = 0;
    for (int row = 0; row < 32; row++) begin
      if (row > 0 && row <= low_pairs)
        red = (row % 2 == 1) ? red + unit * (row - 1) + unit / 2 : red - unit * (row - 1) - unit / 2;
      else if (row > low_pairs)
        green = 255 - green;
      colour_red[row]   = 8'(red);
      colour_green[row] = 8'(green);
    end
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
      stream_word[stream_len] = {pixel == TILE_PIXELS - 1, 8'h00, colour_red[pixel / 32], colour_green[pixel / 32], 8'h40};
      stream_tag[stream_len]  = -1;
      stream_mode[stream_len] = TABLE_A;
      stream_len++;
    end
  endtask

  // ============================================================================
  // Counted events and reset bookkeeping
  // ============================================================================
  function automatic void add_event(input int kind);
    if (event_count[kind] < EVENTS_MAX) begin
      event_time[kind][event_count[kind]] = $realtime;
      event_count[kind]++;
    end
  endfunction

  function automatic int events_by(input int kind, input realtime moment);
    int count;
    count = 0;
    for (int index = 0; index < event_count[kind]; index++)
      if (event_time[kind][index] <= moment)
        count++;
    return count;
  endfunction

  // counters and sticky flags restart at the latest register reset
  function automatic realtime clear_base(input realtime moment);
    realtime base;
    base = 0.0;
    for (int index = 0; index < reg_clear_count; index++)
      if (reg_clear_time[index] <= moment)
        base = rmax(base, reg_clear_time[index]);
    return base;
  endfunction

  // ============================================================================
  // Core side: sampling, framing and output checks
  // ============================================================================
  task automatic frame_pixel(input int position);
    logic [32:0] word;
    int          slot;

    word           = stream_word[position];
    last_busy_time = $realtime;
    if (frame_dropping) begin
      if (!frame_long_counted)
        add_event(KIND_LONG);
      frame_long_counted = 1'b1;
      if (word[32])
        frame_dropping = 1'b0;
    end else begin
      slot = ring_tail % SLOTS;
      if (frame_count == 0) begin
        if (ring_tail - ring_head >= SLOTS)
          fail("more tiles accepted than the design can hold");
        ring_tag[slot]  = stream_tag[position];
        ring_mode[slot] = stream_mode[position];
        ring_zero[slot] = 1'b1;
      end
      ring_pixel[slot][frame_count] = word[31:24];
      if (word[31] && word[30:24] != 7'd0)
        ring_zero[slot] = 1'b0;
      frame_count++;
      if (word[32] || frame_count == TILE_PIXELS) begin
        if (frame_count < TILE_PIXELS) begin
          for (int pixel = frame_count; pixel < TILE_PIXELS; pixel++)
            ring_pixel[slot][pixel] = 8'h00;
          add_event(KIND_SHORT);
        end else if (!word[32]) begin
          frame_dropping     = 1'b1;
          frame_long_counted = 1'b0;
        end
        ring_tail++;
        frame_count = 0;
      end
    end
  endtask

  // a core reset discards every tile in the design
  task automatic flush_tiles();
    tiles_flushed  += ring_tail - ring_head;
    ring_head       = ring_tail;
    out_index       = 0;
    frame_count     = 0;
    frame_dropping  = 1'b0;
  endtask

  task automatic tile_done(input int slot);
    int tag;
    int mode;
    int result;

    tag    = ring_tag[slot];
    mode   = ring_mode[slot];
    result = results_count;
    if (result < RESULTS_MAX) begin
      result_tag[result]        = tag;
      result_first_time[result] = tile_first_time;
      result_last_time[result]  = $realtime;
      result_last_cycle[result] = core_cycle;
      if (tag < 0)
        result_table[result] = -1;
      else if (tile_bad_a == 0 && tile_bad_b == 0 && has_b)
        result_table[result] = TABLE_EITHER;
      else if (tile_bad_a == 0)
        result_table[result] = TABLE_A;
      else if (tile_bad_b == 0 && has_b)
        result_table[result] = TABLE_B;
      else
        result_table[result] = 3;
    end

    if (tile_bad_rule > 0)
      fail($sformatf("output tile %0d: %0d pixels break the pass-through or format rule", result, tile_bad_rule));
    if (tag >= 0) begin
      if ((mode == TABLE_A && tile_bad_a > 0) || (mode == TABLE_EITHER && tile_bad_a > 0 && !has_b))
        fail($sformatf("output tile %0d (%s tile %0d): %0d pixels differ from the model, first pixel %0d expected %05x got %05x at core cycle %0d",
                       result, case_name, tag, tile_bad_a, first_bad_a, first_bad_a_expected, first_bad_a_got, first_bad_a_cycle));
      else if (mode == TABLE_B && tile_bad_b > 0)
        fail($sformatf("output tile %0d (%s tile %0d): %0d pixels differ from the model with table B, first pixel %0d expected %05x got %05x at core cycle %0d",
                       result, case_name, tag, tile_bad_b, first_bad_b, first_bad_b_expected, first_bad_b_got, first_bad_b_cycle));
      else if (mode == TABLE_EITHER && has_b && tile_bad_a > 0 && tile_bad_b > 0)
        fail($sformatf("output tile %0d (%s tile %0d) matches neither table: %0d pixels differ from table A (first %0d expected %05x got %05x), %0d from table B (first %0d expected %05x got %05x)",
                       result, case_name, tag, tile_bad_a, first_bad_a, first_bad_a_expected, first_bad_a_got,
                       tile_bad_b, first_bad_b, first_bad_b_expected, first_bad_b_got));
      tiles_checked++;
    end else
      tiles_generic++;

    add_event(KIND_TILES);
    results_count++;
    ring_head++;
    out_index = 0;
  endtask

  task automatic check_output(input logic [15:0] data, input logic last);
    int          slot;
    int          pixel;
    int          tag;
    int          mode;
    logic [7:0]  source;
    logic [19:0] expected;

    if (ring_head == ring_tail) begin
      fail($sformatf("output pixel %04x (last %0d) with no tile in the design", data, last));
      return;
    end
    slot           = ring_head % SLOTS;
    pixel          = out_index;
    tag            = ring_tag[slot];
    mode           = ring_mode[slot];
    last_busy_time = $realtime;
    if (pixel == 0) begin
      tile_first_time = $realtime;
      tile_bad_a      = 0;
      tile_bad_b      = 0;
      tile_bad_rule   = 0;
      tile_prints     = 0;
      first_bad_a     = -1;
      first_bad_b     = -1;
    end

    // framing and pass-through rules
    if (last !== (pixel == TILE_PIXELS - 1)) begin
      tile_bad_rule++;
      tile_prints++;
      if (tile_prints <= PRINTS_MAX)
        $display("ERROR output tile %0d pixel %0d: out_last is %0d at core cycle %0d", results_count, pixel, last, core_cycle);
    end
    source = ring_pixel[slot][pixel];
    // Where every valid disparity of a tile is 0, every numerator is 0 as
    // well, so an invalid pixel must leave as exactly 0 with the filled flag.
    if (source[7] ? (data !== {5'b0, source[6:0], 4'b0}) :
        (data[15] !== 1'b1 || data[14:11] !== 4'b0 || (ring_zero[slot] && data !== 16'h8000))) begin
      tile_bad_rule++;
      tile_prints++;
      if (tile_prints <= PRINTS_MAX)
        $display("ERROR output tile %0d pixel %0d (row %0d col %0d): input %s disparity %0d, got %04x at core cycle %0d",
                 results_count, pixel, pixel / 32, pixel % 32, source[7] ? "valid" : "invalid", source[6:0], data, core_cycle);
    end

    // filled pixels inside the expected band
    if (fill_low >= 0 && data[15] === 1'b1) begin
      fill_count++;
      if (int'(data[10:0]) < fill_low || int'(data[10:0]) > fill_high) begin
        fill_misses++;
        if (fill_misses <= PRINTS_MAX)
          $display("ERROR output tile %0d pixel %0d (row %0d col %0d): filled %0d.%04d outside %0d.%04d to %0d.%04d",
                   results_count, pixel, pixel / 32, pixel % 32, data[10:4], 625 * data[3:0],
                   fill_low / 16, 625 * (fill_low % 16), fill_high / 16, 625 * (fill_high % 16));
      end
    end

    // the model's output for this tile
    if (tag >= 0) begin
      expected = case_out[tag * TILE_PIXELS + pixel];
      if (expected[16:0] !== {last, data}) begin
        if (tile_bad_a == 0) begin
          first_bad_a          = pixel;
          first_bad_a_expected = expected;
          first_bad_a_got      = {last, data};
          first_bad_a_cycle    = core_cycle;
        end
        tile_bad_a++;
        if (mode == TABLE_A)
          tile_prints++;
        if (mode == TABLE_A && tile_prints <= PRINTS_MAX)
          $display("ERROR output tile %0d (%s tile %0d) pixel %0d (row %0d col %0d): expected %05x got %05x at core cycle %0d",
                   results_count, case_name, tag, pixel, pixel / 32, pixel % 32, expected, {last, data}, core_cycle);
      end
      if (has_b) begin
        expected = case_outb[tag * TILE_PIXELS + pixel];
        if (expected[16:0] !== {last, data}) begin
          if (tile_bad_b == 0) begin
            first_bad_b          = pixel;
            first_bad_b_expected = expected;
            first_bad_b_got      = {last, data};
            first_bad_b_cycle    = core_cycle;
          end
          tile_bad_b++;
          if (mode == TABLE_B)
            tile_prints++;
          if (mode == TABLE_B && tile_prints <= PRINTS_MAX)
            $display("ERROR output tile %0d (%s tile %0d, table B) pixel %0d (row %0d col %0d): expected %05x got %05x at core cycle %0d",
                     results_count, case_name, tag, pixel, pixel / 32, pixel % 32, expected, {last, data}, core_cycle);
        end
      end
    end

    out_index++;
    if (pixel == TILE_PIXELS - 1)
      tile_done(slot);
  endtask

  task automatic drive_stream(input bit taken);
    bit          send;
    logic [31:0] junk;

    if (stream_abort_request) begin
      stream_len           = stream_pos;
      stream_abort_request = 1'b0;
    end

    // valid and data are held until taken
    if (in_valid === 1'b1 && !taken && stream_pos < stream_len)
      return;

    send = 1'b0;
    if (stream_pos >= gate_position && core_cycle < gate_cycle)
      send = 1'b0;
    else if (core_started && stream_pos < stream_len)
      case (pace_mode)
        PACE_FULL:  send = 1'b1;
        PACE_EVERY: send = since_transfer >= pace_gap - 1;
        default: begin
          if (gap_left > 0)
            gap_left--;
          else if (random32() % 400 == 0)
            gap_left = 20 + int'(random32() % 300);
          else
            send = (random32() % 100) < 65;
        end
      endcase
    if (send) begin
      in_last  = stream_word[stream_pos][32];
      in_data  = stream_word[stream_pos][31:0];
      in_valid = 1'b1;
    end else begin
      junk     = random32();
      in_last  = junk[7];
      in_data  = random32();
      in_valid = 1'b0;
    end
  endtask

  task automatic drive_ready();
    if (!core_started)
      out_ready = 1'b0;
    else if (ready_mode == READY_HIGH)
      out_ready = 1'b1;
    else if (ready_mode == READY_LOW)
      out_ready = 1'b0;
    else if (ready_mode == READY_HOLD)
      out_ready = ring_head == ring_tail || out_index != TILE_PIXELS - 1 || core_cycle >= ready_cycle;
    else if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if (random32() % 300 == 0) begin
      stall_left = 10 + int'(random32() % 400);
      out_ready  = 1'b0;
    end else
      out_ready = (random32() % 100) < 70;
  endtask

  // Values are sampled just before the rising edge and driven a fifth of a
  // period after it, so no handshake depends on event order at the edge.
  task automatic core_step();
    bit taken_in;
    bit taken_out;

    core_cycle++;
`ifdef UPWARD_LANDING
    upward_landing::cycle = core_cycle;
    upward_landing::tick();
    // The decision is internal to the aggregation engine: this probe serves
    // only the landing monitor (the count from the decision and the stall
    // cases), on the RTL.
    if (dut.u_aggregation.decide === 1'b1 && dut.u_aggregation.upward === 1'b1)
      upward_landing::decided(dut.u_aggregation.head.node);
`endif

    // core reset through the four-stage synchronizer
    if (rst_core_n !== 1'b1) begin
      if (!core_pin_low) begin
        core_pin_low     = 1'b1;
        core_low_samples = 0;
      end
      core_low_samples++;
    end else begin
      if (core_pin_low) begin
        core_pin_low      = 1'b0;
        core_high_samples = 0;
        core_last_low     = core_low_samples;
        flush_tiles();
      end
      if (core_high_samples < 1_000_000)
        core_high_samples++;
    end
    core_in_reset = core_pin_low ? (core_low_samples >= 6) : (core_high_samples <= 4 && core_last_low >= 6);
    core_quiet    = core_pin_low || core_high_samples <= 6;
    if (!core_started && !core_quiet && core_last_low >= 6)
      core_started = 1'b1;

    // handshakes and protocol
    taken_in  = (in_valid === 1'b1) && (in_ready === 1'b1);
    taken_out = (out_valid === 1'b1) && (out_ready === 1'b1);
    if (core_in_reset && in_ready !== 1'b0)
      fail("in_ready is high while the core is in reset");
    if (core_in_reset && out_valid !== 1'b0)
      fail("out_valid is high while the core is in reset");
    if (core_started && !core_quiet && prev_out_valid && !prev_out_ready) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the pixel was taken");
      else if (out_data !== prev_out_data || out_last !== prev_out_last)
        fail($sformatf("output changed while stalled: %0d/%04x became %0d/%04x", prev_out_last, prev_out_data, out_last, out_data));
    end
    // A transfer taken before the internal reset is asserted is still framed
    // and counted. The reset discards its tile at release.
    if (taken_in) begin
      if (core_started)
        frame_pixel(stream_pos);
      last_taken_cycle = core_cycle;
      stream_pos++;
      since_transfer = 0;
    end else if (since_transfer < 1_000_000)
      since_transfer++;
    if (taken_out && core_started && !core_in_reset)
      check_output(out_data, out_last);
    prev_out_valid = (out_valid === 1'b1);
    prev_out_ready = (out_ready === 1'b1);
    prev_out_data  = out_data;
    prev_out_last  = out_last;

    #(SAMPLE_LEAD + 0.2 * core_period);
    drive_stream(taken_in);
    drive_ready();
  endtask

  always @(core_sample)
    core_step();

  // ============================================================================
  // Register side: protocol monitor
  // ============================================================================
  task automatic reg_step();
    if (rst_reg_n !== 1'b1) begin
      if (!reg_pin_low) begin
        reg_pin_low     = 1'b1;
        reg_low_samples = 0;
      end
      reg_low_samples++;
    end else begin
      if (reg_pin_low) begin
        reg_pin_low      = 1'b0;
        reg_high_samples = 0;
        reg_last_low     = reg_low_samples;
      end
      if (reg_high_samples < 1_000_000)
        reg_high_samples++;
    end
    reg_in_reset = reg_pin_low ? (reg_low_samples >= 6) : (reg_high_samples <= 4 && reg_last_low >= 6);
    reg_quiet    = reg_pin_low || reg_high_samples <= 6;
    if (!reg_started && !reg_quiet && reg_last_low >= 6)
      reg_started = 1'b1;

    if (reg_in_reset && reg_ack !== 1'b0)
      fail("reg_ack is high while the register port is in reset");
    if ((reg_req === 1'b1 && !reg_prev_req) || reg_in_reset)
      reg_acks_this_request = 0;

    // the design saw the previous sample's request at the edge that moved reg_ack
    if (reg_started && !reg_in_reset) begin
      if (reg_ack === 1'b1 && !reg_prev_ack) begin
        if (!reg_prev_req)
          fail("reg_ack rose with no request");
        else if (reg_acks_this_request > 0)
          fail("a second reg_ack for one request");
        reg_acks_this_request++;
      end
      if (reg_ack !== 1'b1 && reg_prev_ack && reg_prev_req && !reg_quiet)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        reg_ack_hold++;
      else
        reg_ack_hold = 0;
      if (reg_ack_hold == 64)
        fail("reg_ack stays high for 64 cycles after reg_req fell");
    end
    reg_prev_req = (reg_req === 1'b1);
    reg_prev_ack = (reg_ack === 1'b1);
  endtask

  always @(reg_sample)
    reg_step();

  // ============================================================================
  // Register side: expected values
  // ============================================================================
  function automatic void expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s reads %08x, expected %08x", name, value, expected));
  endfunction

  function automatic void check_counter(input int kind, input string name, input logic [31:0] value,
                                        input realtime t_req, input realtime t_ack);
    realtime base;
    int      at_base;
    int      low;
    int      high;
    int      seen;

    base    = clear_base(t_ack);
    at_base = events_by(kind, base);
    low     = events_by(kind, rmax(t_req - COUNT_SLACK, base)) - at_base;
    high    = events_by(kind, t_ack) - at_base;
    seen    = int'(value);
    if (kind != KIND_TILES) begin
      low  = (low > 65535) ? 65535 : low;
      high = (high > 65535) ? 65535 : high;
      seen = int'(value[15:0]);
      if (value[31:16] !== 16'b0)
        fail($sformatf("%s reads %08x, unused bits set", name, value));
    end
    if (seen < low || seen > high)
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, seen, low, high));
  endfunction

  function automatic void check_flag(input int index, input int kind, input logic value,
                                     input realtime t_req, input realtime t_ack);
    realtime base;
    bit      must_set;
    bit      may_set;

    base = clear_base(t_ack);
    if (flag_clear_time[index] <= t_req)
      base = rmax(base, flag_clear_time[index]);
    must_set = (t_req - COUNT_SLACK > base) && (events_by(kind, t_req - COUNT_SLACK) > events_by(kind, base));
    may_set  = events_by(kind, t_ack) > events_by(kind, base);
    if (value ? !may_set : must_set)
      fail($sformatf("STATUS[%0d] reads %0d, expected %0d", index, value, must_set));
  endfunction

  function automatic bit design_idle(input realtime moment);
    return stream_pos >= stream_len && ring_head == ring_tail && frame_count == 0 && !frame_dropping &&
           rst_core_n === 1'b1 && last_core_rise <= moment - IDLE_NS && last_busy_time <= moment - IDLE_NS;
  endfunction

  function automatic void check_status(input logic [31:0] value, input realtime t_req, input realtime t_ack);
    check_flag(0, KIND_SHORT, value[0], t_req, t_ack);
    check_flag(1, KIND_LONG, value[1], t_req, t_ack);
    if (status2_expect != 2 && value[2] !== status2_expect[0])
      fail($sformatf("STATUS[2] (table write refused) reads %0d, expected %0d", value[2], status2_expect));
    if (value[3] && !commit_maybe_pending)
      fail("STATUS[3] reads 1 with no commit outstanding");
    if (design_idle(t_req) && (value[4] || value[5]))
      fail($sformatf("STATUS[5:4] reads %b while the design is idle", value[5:4]));
    if (rst_core_n === 1'b1 && last_core_rise <= t_req - 400.0 && value[6])
      fail("STATUS[6] reads 1 with the core out of reset");
    if (rst_core_n === 1'b0 && last_core_fall <= t_req - 200.0 && (!value[6] || value[5:4] !== 2'b00))
      fail($sformatf("STATUS[6:4] reads %b during a core reset", value[6:4]));
    if (value[31:7] !== 25'b0)
      fail($sformatf("STATUS reads %08x, unused bits set", value));
  endfunction

  function automatic void check_commit(input logic [31:0] value, input realtime t_req, input realtime t_ack);
    if (value[31:1] !== 31'b0)
      fail($sformatf("COMMIT reads %08x, unused bits set", value));
    if (value[0] && !commit_maybe_pending)
      fail("COMMIT reads pending with no commit outstanding");
    if (!value[0] && commit_maybe_pending && t_req > commit_ack_time) begin
      commit_maybe_pending = 1'b0;
      if (pending_zero_time == 0.0)
        pending_zero_time = t_ack;
    end
  endfunction

  function automatic void check_read(input logic [7:0] addr, input logic [31:0] value,
                                     input realtime t_req, input realtime t_ack);
    int entry;
    if (addr == ADDR_ID)
      expect_value("ID", value, ID_VALUE);
    else if (addr == ADDR_COMMIT)
      check_commit(value, t_req, t_ack);
    else if (addr == ADDR_STATUS)
      check_status(value, t_req, t_ack);
    else if (addr == ADDR_TILES)
      check_counter(KIND_TILES, "TILES_OUT", value, t_req, t_ack);
    else if (addr == ADDR_SHORT)
      check_counter(KIND_SHORT, "SHORT_COUNT", value, t_req, t_ack);
    else if (addr == ADDR_LONG)
      check_counter(KIND_LONG, "LONG_COUNT", value, t_req, t_ack);
    else if (addr == ADDR_CONFIG)
      expect_value("CONFIG", value, {8'(NUM_W), 8'(FRAC_W), 8'(EXP_W), 8'(buckets)});
    else if (addr >= ADDR_TABLE) begin
      entry = int'(addr - ADDR_TABLE);
      if (entry >= buckets)
        expect_value($sformatf("TABLE[%0d] beyond BUCKETS", entry), value, 32'h0);
      else if (shadow_known[entry] && value !== {24'b0, shadow[entry]})
        fail($sformatf("TABLE[%0d] reads %08x, expected %02x", entry, value, shadow[entry]));
    end else
      expect_value($sformatf("unmapped address %02x", addr), value, 32'h0);
  endfunction

  function automatic void note_write(input logic [7:0] addr, input logic [31:0] data, input realtime t_ack);
    int entry;
    if (addr == ADDR_COMMIT && data[0]) begin
      commit_maybe_pending = 1'b1;
      commit_ack_time      = t_ack;
    end
    if (addr == ADDR_STATUS) begin
      if (data[0])
        flag_clear_time[0] = t_ack;
      if (data[1])
        flag_clear_time[1] = t_ack;
      if (data[2])
        status2_expect = 0;
    end
    if (addr >= ADDR_TABLE && int'(addr - ADDR_TABLE) < buckets) begin
      entry = int'(addr - ADDR_TABLE);
      if (commit_maybe_pending) begin
        shadow_known[entry] = 1'b0;
        if (status2_expect == 0)
          status2_expect = 2;
      end else begin
        shadow[entry]       = data[7:0];
        shadow_known[entry] = 1'b1;
      end
    end
  endfunction

  // ============================================================================
  // Register side: four-phase master
  // ============================================================================
  // One process performs and checks every transfer, so the checks are built
  // once rather than at every call. Callers hand it a request through
  // master_request and wait for the flag to fall.
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] data,
                            input bit aligned, output logic [31:0] value);
    master_we      = we;
    master_addr    = addr;
    master_wdata   = data;
    master_aligned = aligned;
    master_request = 1'b1;
    wait (!master_request);
    value = master_rdata;
  endtask

  task automatic reg_read_at(input logic [7:0] addr, output logic [31:0] value, input bit aligned);
    reg_access(1'b0, addr, 32'h0, aligned, value);
  endtask

  task automatic reg_write_at(input logic [7:0] addr, input logic [31:0] data, input bit aligned);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, aligned, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'h0, 1'b0, value);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, 1'b0, unused);
  endtask

  // Requests rise at a falling edge of clk_reg, and reg_ack is sampled there.
  task automatic master_serve();
    int          waited;
    logic [31:0] junk;
    logic [31:0] wdata;

    if (!master_aligned)
      @(negedge clk_reg);
    wdata        = master_we ? master_wdata : random32();
    reg_req_time = $realtime;
    reg_we       = master_we;
    reg_addr     = master_addr;
    reg_wdata    = wdata;
    reg_req      = 1'b1;
    waited       = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1)
      abort_bench($sformatf("no reg_ack within %0d cycles for a %s of address %02x", REG_TIMEOUT, master_we ? "write" : "read", master_addr));
    master_rdata = reg_rdata;
    reg_ack_time = $realtime - REG_PERIOD / 2.0;
    reg_latency  = waited;

    // a slow master keeps the request up for a few more cycles
    if (master_linger)
      repeat (int'(random32() % 3)) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1 || reg_rdata !== master_rdata)
          fail($sformatf("reg_ack %b, reg_rdata %08x while reg_req is still high after reg_ack with %08x",
                         reg_ack, reg_rdata, master_rdata));
      end

    // address and data are don't-care once the request falls
    junk      = random32();
    reg_req   = 1'b0;
    reg_we    = junk[3];
    reg_addr  = junk[15:8];
    reg_wdata = random32();
    waited    = 0;
    while (reg_ack === 1'b1 && waited < 64) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack === 1'b1)
      abort_bench($sformatf("reg_ack stays high after reg_req fell (address %02x)", master_addr));
    // outside resets every access is acknowledged within 16 cycles of the first edge that samples the request
    if (reg_latency > 17 && rst_core_n === 1'b1 && rst_reg_n === 1'b1 &&
        last_core_rise < reg_req_time - 1000.0 && last_reg_rise < reg_req_time - 1000.0)
      fail($sformatf("access to %02x acknowledged after %0d clk_reg cycles", master_addr, reg_latency));
    if (master_we) begin
      if (master_rdata !== 32'h0)
        fail($sformatf("a write to %02x returns reg_rdata %08x", master_addr, master_rdata));
      note_write(master_addr, master_wdata, reg_ack_time);
    end else
      check_read(master_addr, master_rdata, reg_req_time, reg_ack_time);
  endtask

  initial
    forever begin
      wait (master_request);
      master_serve();
      master_request = 1'b0;
    end

  // ============================================================================
  // Resets
  // ============================================================================
  task automatic core_reset_assert();
    rst_core_n     = 1'b0;
    last_core_fall = $realtime;
`ifdef UPWARD_LANDING
    upward_landing::core_reset();
`endif
  endtask

  task automatic core_reset_release();
    rst_core_n     = 1'b1;
    last_core_rise = $realtime;
  endtask

  // pin low across exactly `edges` rising edges of clk_core
  task automatic core_reset_hold(input int edges);
    core_reset_assert();
    repeat (edges) @(posedge clk_core);
    #(0.3 * core_period);
    core_reset_release();
  endtask

  task automatic core_reset_pulse(input int edges);
    @(posedge clk_core);
    #(0.3 * core_period);
    core_reset_hold(edges);
  endtask

  task automatic reg_reset_assert();
    rst_reg_n                       = 1'b0;
    last_reg_fall                   = $realtime;
    reg_clear_time[reg_clear_count] = $realtime + 6.0 * core_period;
    if (reg_clear_count < RESETS_MAX - 1)
      reg_clear_count++;
    for (int entry = 0; entry < 128; entry++) begin
      shadow[entry]       = 8'h00;
      shadow_known[entry] = 1'b1;
    end
    commit_maybe_pending = 1'b0;
    if (status2_expect != 0)
      status2_expect = 2;
  endtask

  task automatic reg_reset_release();
    rst_reg_n     = 1'b1;
    last_reg_rise = $realtime;
  endtask

  // asserted at a falling edge of clk_reg, released at the falling edge after
  // the eighth rising edge (320 ns, which also covers eight clk_core cycles)
  task automatic reg_reset_pulse();
    @(negedge clk_reg);
    reg_reset_assert();
    repeat (RESET_EDGES) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_reset_release();
  endtask

  task automatic power_up();
    repeat (10) @(posedge clk_reg);
    @(negedge clk_reg);
    core_reset_release();
    reg_reset_release();
    while (!core_started || !reg_started)
      @(negedge clk_reg);
    repeat (2) @(negedge clk_reg);
  endtask

  // ============================================================================
  // Sequences
  // ============================================================================
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (!(stream_pos >= stream_len && ring_head == ring_tail && frame_count == 0 && !frame_dropping)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_bench($sformatf("tiles still pending after %0d cycles: %0d of %0d transfers taken, %0d tiles in the design, pixel %0d of the tile in output",
                              limit, stream_pos, stream_len, ring_tail - ring_head, out_index));
    end
  endtask

  task automatic wait_results(input int count, input int limit);
    int waited;
    waited = 0;
    while (results_count < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_bench($sformatf("only %0d of %0d tiles output after %0d cycles", results_count, count, limit));
    end
  endtask

  task automatic wait_stream_position(input int position, input int limit);
    int waited;
    waited = 0;
    while (stream_pos < position) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_bench($sformatf("the matcher stream stalls at transfer %0d of %0d", stream_pos, stream_len));
    end
  endtask

  task automatic wait_output_pixel(input int pixel, input int limit);
    int waited;
    waited = 0;
    while (!(ring_head != ring_tail && ring_tag[ring_head % SLOTS] >= 0 && out_index >= pixel)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_bench($sformatf("no checked tile reached output pixel %0d within %0d cycles", pixel, limit));
    end
  endtask

  task automatic wait_last_pixel(input int limit);
    int waited;
    waited = 0;
    while (!(ring_head != ring_tail && out_index == TILE_PIXELS - 1 && out_valid === 1'b1 && out_last === 1'b1)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_bench($sformatf("no tile reached its last output pixel within %0d cycles", limit));
    end
  endtask

  // STATUS[5:4] reach clk_reg two or three cycles late, so a read that starts
  // soon after a tile's last pixel may still show its traversal. Such reads
  // are not taken as proof of a running traversal.
  task automatic wait_status_bit(input int index);
    logic [31:0] value;
    int          polls;
    bit          fresh;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      fresh = results_count == 0 || reg_req_time > result_last_time[results_count - 1] + 400.0;
      polls++;
    end while (!(value[index] && fresh) && polls < POLLS_MAX);
    if (!(value[index] && fresh))
      abort_bench($sformatf("STATUS[%0d] never read 1", index));
  endtask

  // Each test sets its own deadline, so tests run one after another in a run
  // do not inherit the limit of the one before.
  task automatic start_watchdog(input real limit_ns);
    watchdog_deadline = $realtime + limit_ns;
    if (!watchdog_running) begin
      watchdog_running = 1'b1;
      fork
        begin
          while ($realtime < watchdog_deadline)
            #(watchdog_deadline - $realtime);
          $display("ERROR watchdog: %s still running at %0.0f ns (%0d transfers taken of %0d, %0d tiles output)",
                   test_name, $realtime, stream_pos, stream_len, results_count);
          $display("BENCH FAIL (watchdog)");
          $finish;
        end
      join_none
    end
  endtask

  task automatic load_table(input bit use_b);
    logic [31:0] junk;
    for (int entry = 0; entry < buckets; entry++) begin
      junk = random32();
      reg_write(ADDR_TABLE + 8'(entry), {junk[31:8], use_b ? case_tableb[entry] : case_table[entry]});
      if (!commit_maybe_pending && reg_latency > table_write_latency)
        table_write_latency = reg_latency;
    end
  endtask

  task automatic wait_commit_done();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_COMMIT, value);
      polls++;
    end while (value[0] && polls < POLLS_MAX);
    if (value[0])
      abort_bench("the commit stays pending");
  endtask

  task automatic commit_table();
    logic [31:0] junk;
    junk = random32();
    reg_write(ADDR_COMMIT, junk | 32'h1);
    wait_commit_done();
  endtask

  task automatic idle_register_checks();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    reg_read(ADDR_CONFIG, value);
    reg_read(ADDR_COMMIT, value);
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_TILES, value);
    reg_read(ADDR_SHORT, value);
    reg_read(ADDR_LONG, value);
  endtask

  task automatic final_register_checks();
    repeat (int'(IDLE_NS / REG_PERIOD) + 10) @(negedge clk_reg);
    idle_register_checks();
    if (tiles_checked == 0)
      fail("no tile was checked against the model");
  endtask

  task automatic report_figures(input int first, input int count, input bit steady, output longint worst);
    longint interval;
    real    average;

    worst = 0;
    if (count < 2) begin
      fail("too few tiles to measure the tile interval");
      return;
    end
    for (int result = first + 1; result < first + count; result++) begin
      interval = result_last_cycle[result] - result_last_cycle[result - 1];
      $display("NOTE %s tile %0d: %0d cycles after the previous tile", case_name, result_tag[result], interval);
      if (interval > worst)
        worst = interval;
    end
    if (steady) begin
      if (count >= 4)
        average = real'(result_last_cycle[first + count - 1] - result_last_cycle[first + 2]) / real'(count - 3);
      else
        average = real'(result_last_cycle[first + count - 1] - result_last_cycle[first]) / real'(count - 1);
      $display("FIGURE cycles_per_tile %0d", longint'(average + 0.5));
    end
    $display("NOTE worst interval of %s: %0d cycles, the model's worst tile period %0d", case_name, worst, case_meta[5]);
  endtask

  // Commit with a table write that meets the pending commit. The write must be
  // refused at once, set STATUS[2] and leave the entry as it was. The commit is
  // requested while a traversal runs, so it stays pending; should it finish
  // before the write lands, the attempt is repeated on a later traversal.
  task automatic commit_with_refused_write(input logic [7:0] replacement, input bit clear_flag);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] again;
    int          entry;
    int          attempts;
    int          latency;
    bit          judged;

    entry             = 5 % buckets;
    judged            = 1'b0;
    attempts          = 0;
    commit_write_time = 0.0;
    pending_zero_time = 0.0;
    while (!judged && attempts < 3) begin
      attempts++;
      wait_status_bit(4);
      reg_write(ADDR_COMMIT, 32'h1);
      if (commit_write_time == 0.0)
        commit_write_time = reg_ack_time;
      reg_write(ADDR_TABLE + 8'(entry), {24'h0, replacement});
      latency = reg_latency;
      reg_read(ADDR_COMMIT, value);
      if (value[0]) begin
        if (latency > table_write_latency + 1)
          fail($sformatf("a table write during a pending commit waited %0d clk_reg cycles for reg_ack (a plain table write takes %0d)",
                         latency, table_write_latency));
        shadow[entry]       = case_tableb[entry];
        shadow_known[entry] = 1'b1;
        status2_expect      = 1;
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_COMMIT, again);
        if (again[0] && !status[3])
          fail("STATUS[3] reads 0 between two COMMIT reads that show the commit pending");
        reg_read(ADDR_TABLE + 8'(entry), value);
        judged = 1'b1;
      end else begin
        // the commit ended before the write could be judged
        reg_read(ADDR_TABLE + 8'(entry), value);
        if (value[7:0] === case_tableb[entry])
          status2_expect = 1;
        else if (value[7:0] === replacement)
          status2_expect = 0;
        else
          fail($sformatf("TABLE[%0d] reads %02x after a write of %02x over %02x", entry, value[7:0], replacement, case_tableb[entry]));
        reg_read(ADDR_STATUS, status);
        reg_write(ADDR_STATUS, 32'h4);
        reg_write(ADDR_TABLE + 8'(entry), {24'h0, case_tableb[entry]});
        $display("NOTE the commit completed before the table write arrived; trying again");
      end
    end
    if (!judged)
      fail("no table write met a pending commit in three attempts");
    wait_commit_done();
    if (clear_flag) begin
      reg_write(ADDR_STATUS, 32'h4);
      reg_read(ADDR_STATUS, value);
    end
  endtask

  // Every tile uses one table, switches once, and the switch lies between the
  // commit write and the read that shows the commit done.
  task automatic check_commit_order();
    int  count_a;
    int  count_b;
    bit    seen_b;
    int    table_used;
    string used;

    count_a = 0;
    count_b = 0;
    seen_b  = 1'b0;
    for (int result = 0; result < results_count; result++)
      if (result_tag[result] >= 0) begin
        table_used = result_table[result];
        if (table_used == TABLE_A || table_used == TABLE_EITHER)
          count_a++;
        if (table_used == TABLE_B || table_used == TABLE_EITHER)
          count_b++;
        if (result_last_time[result] < commit_write_time && table_used == TABLE_B)
          fail($sformatf("output tile %0d ended before the commit was written but used table B", result));
        if (result_first_time[result] > pending_zero_time && table_used == TABLE_A)
          fail($sformatf("output tile %0d started after the commit completed but used table A", result));
        if (table_used == TABLE_A && seen_b)
          fail($sformatf("output tile %0d went back to table A", result));
        if (table_used == TABLE_B)
          seen_b = 1'b1;
        if (table_used == TABLE_A)
          used = "A";
        else if (table_used == TABLE_B)
          used = "B";
        else if (table_used == TABLE_EITHER)
          used = "A or B";
        else
          used = "neither";
        $display("NOTE output tile %0d (%s tile %0d): table %s", result, case_name, result_tag[result], used);
      end
    if (count_a == 0 || count_b == 0)
      fail($sformatf("the commit did not split the tiles between the tables (%0d with A, %0d with B)", count_a, count_b));
  endtask

  function automatic int checked_after(input realtime moment);
    int count;
    count = 0;
    for (int result = 0; result < results_count; result++)
      if (result_tag[result] >= 0 && result_first_time[result] > moment)
        count++;
    return count;
  endfunction

  // ============================================================================
  // Runs
  // ============================================================================
  task automatic run_workload();
    logic [31:0] value;
    bit   [6:0]  seen;
    bit          polling;
    longint      worst;

    load_case("workload");
    start_watchdog(1.0e6 + case_tiles * 250.0e3);
    power_up();
    idle_register_checks();
    load_table(1'b0);
    commit_table();
    append_tiles(0, case_tiles, TABLE_A);
    seen    = 7'b0;
    polling = 1'b1;
    fork
      while (polling) begin
        reg_read(ADDR_STATUS, value);
        seen |= value[6:0];
        repeat (50) @(negedge clk_reg);
      end
      begin
        wait_drained(case_tiles * 30000);
        polling = 1'b0;
      end
    join
    report_figures(0, results_count, 1'b1, worst);
    $display("FIGURE worst_tile_cycles %0d", worst);
    if (!seen[4] || !seen[5])
      fail($sformatf("STATUS[5:4] never read as busy during traffic (seen %b)", seen[5:4]));
    final_register_checks();
  endtask

  task automatic run_stalls();
    int first;
    int count;

    load_case("workload");
    first = (seed % 2 == 1) ? 0 : case_tiles / 2;
    count = (case_tiles - first < 4) ? case_tiles - first : 4;
    start_watchdog(1.0e6 + count * 400.0e3);
    power_up();
    load_table(1'b0);
    commit_table();
    pace_mode  = PACE_RANDOM;
    ready_mode = READY_RANDOM;
    append_tiles(first, count, TABLE_A);
    wait_drained(count * 40000);
    final_register_checks();
  endtask

  task automatic run_commit(input bit paced);
    load_case("commit");
    if (!has_b)
      abort_bench("the commit case has no second table");
    start_watchdog(1.5e6 + case_tiles * 400.0e3);
    power_up();
    if (paced) begin
      pace_mode  = PACE_EVERY;
      pace_gap   = 3;
      ready_mode = READY_RANDOM;
    end
    load_table(1'b0);
    commit_table();
    append_tiles(0, case_tiles, TABLE_EITHER);
    wait_results(1, 60000);

    // the loaded copy changes under traffic, then the commit meets a write
    load_table(1'b1);
    commit_with_refused_write(~case_tableb[5 % buckets], 1'b1);
    wait_drained(case_tiles * 40000);
    check_commit_order();
    final_register_checks();
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int          start;
    realtime     rise_first;
    realtime     rise_second;

    load_case("workload");
    start_watchdog(2.0e6 + 12 * 250.0e3);
    power_up();
    load_table(1'b0);
    commit_table();
    start = stream_len + case_tile_lines[0];
    append_tiles(0, 4 < case_tiles ? 4 : case_tiles, TABLE_A);

    // minimum reset at input pixel 500 of the second tile, with a counter read issued inside it
    wait_stream_position(start + 500, 40000);
    fork
      core_reset_pulse(RESET_EDGES);
      begin
        wait (rst_core_n === 1'b0);
        repeat (3) @(posedge clk_core);
        reg_read(ADDR_TILES, value);
        if (reg_req_time >= last_core_rise)
          fail("bench: the TILES_OUT read did not start inside the core reset");
        if (reg_ack_time <= last_core_rise + 3.0 * core_period)
          fail($sformatf("TILES_OUT was acknowledged at %0.3f ns, before the core left reset (pin released at %0.3f ns)",
                         reg_ack_time, last_core_rise));
      end
    join
    rise_first = last_core_rise;
    $display("NOTE core reset at matcher transfer %0d; the read issued inside it waited %0d clk_reg cycles", start + 500, reg_latency);

    // minimum reset in mid-output, then a counter read in the first clk_reg cycle after it
    wait_output_pixel(300, 60000);
    append_tiles(4 % case_tiles, 3, TABLE_A);
    core_reset_pulse(RESET_EDGES);
    reg_read(ADDR_TILES, value);
    rise_second = last_core_rise;

    // a long reset, during which register-side reads still complete
    while (checked_after(rise_second) == 0)
      @(posedge clk_core);
    append_tiles(0, 3, TABLE_A);
    fork
      core_reset_pulse(100);
      begin
        wait (rst_core_n === 1'b0);
        repeat (2) @(negedge clk_reg);
        for (int entry = 3; entry < 6; entry++) begin
          reg_read(ADDR_TABLE + 8'(entry), value);
          if (rst_core_n === 1'b1 && reg_ack_time > last_core_rise)
            fail($sformatf("TABLE[%0d] read waited for the core reset to end", entry));
        end
        reg_read(ADDR_STATUS, value);
        if (rst_core_n === 1'b1 && reg_ack_time > last_core_rise)
          fail("the STATUS read waited for the core reset to end");
      end
    join
    wait_drained(60000);
    if (checked_after(rise_first) < 2 || checked_after(rise_second) < 1 || checked_after(last_core_rise) < 1)
      fail($sformatf("too few whole tiles after the core resets (%0d, %0d, %0d)",
                     checked_after(rise_first), checked_after(rise_second), checked_after(last_core_rise)));
    final_register_checks();
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;

    load_case("workload");
    start_watchdog(1.5e6 + 4 * 300.0e3);
    power_up();
    load_table(1'b0);
    commit_table();
    append_tiles(0, 4 < case_tiles ? 4 : case_tiles, TABLE_A);

    // a counter read in flight when the register reset starts; its request is held through it
    wait_results(1, 60000);
    fork
      reg_read(ADDR_TILES, value);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        reg_reset_pulse();
      end
    join
    if (reg_ack_time < last_reg_fall)
      $display("NOTE the TILES_OUT read completed before the register reset took effect");

    // the loaded table is cleared; the working table is not
    for (int entry = 0; entry < buckets; entry++)
      reg_read(ADDR_TABLE + 8'(entry), value);

    // A commit of the cleared table is pending during a traversal when the next
    // register reset comes; the reset drops it, so later tiles keep table A.
    wait_results(2, 60000);
    wait_status_bit(4);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_read(ADDR_COMMIT, value);
    if (!value[0])
      fail("bench: the commit was not pending when the register reset came");

    // a table write in the first clk_reg cycle after the reset
    @(negedge clk_reg);
    reg_reset_assert();
    repeat (RESET_EDGES) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_reset_release();
    reg_write_at(ADDR_TABLE + 8'd3, 32'h0000_0077, 1'b1);
    reg_read(ADDR_TABLE + 8'd3, value);
    reg_read(ADDR_TABLE + 8'd0, value);
    reg_read(ADDR_ID, value);
    reg_read(ADDR_COMMIT, value);

    // rows joined through the top bucket of the down edges, 448 of 992
    append_banded_tile(17);
    wait_drained(60000);
    if (tiles_checked != (4 < case_tiles ? 4 : case_tiles))
      fail($sformatf("%0d tiles checked, expected every tile through the register resets", tiles_checked));
    final_register_checks();
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    int          delay;
    realtime     restart;

    load_case("commit");
    if (!has_b)
      abort_bench("the commit case has no second table");
    start_watchdog(2.0e6 + 6 * 300.0e3);
    power_up();
    load_table(1'b1);
    commit_table();
    append_tiles(0, case_tiles, TABLE_B);

    // both resets from a random point of traffic
    delay = 2000 + int'(random32() % 30000);
    wait_core_cycles(delay);
    $display("NOTE both resets at core cycle %0d: %0d transfers taken, %0d tiles output", core_cycle, stream_pos, results_count);
    @(negedge clk_reg);
    stream_abort_request = 1'b1;
    core_reset_assert();
    reg_reset_assert();
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk_core);
        #(0.3 * core_period);
        core_reset_release();
      end
      begin
        repeat (RESET_EDGES) @(posedge clk_reg);
        @(negedge clk_reg);
        reg_reset_release();
        reg_read_at(ADDR_ID, value, 1'b1);
      end
    join
    restart = $realtime;

    // everything reads as after power-up
    idle_register_checks();
    for (int entry = 0; entry < buckets; entry++)
      reg_read(ADDR_TABLE + 8'(entry), value);

    // clean restart with the other table
    load_table(1'b0);
    commit_table();
    append_tiles(0, 2 < case_tiles ? 2 : case_tiles, TABLE_A);
    wait_drained(80000);
    if (checked_after(restart) != (2 < case_tiles ? 2 : case_tiles))
      fail($sformatf("%0d whole tiles after the restart", checked_after(restart)));
    final_register_checks();
  endtask

  // one core-side transfer with a minimum core reset starting `cycles` clk_reg
  // cycles and a fraction of one after its request
  task automatic transfer_with_core_reset(input int kind, input int cycles, input real fraction);
    logic [31:0] value;
    int          acks;

    fork
      case (kind)
        0:       reg_read(ADDR_TILES, value);
        1:       reg_read(ADDR_SHORT, value);
        default: reg_write(ADDR_STATUS, 32'h1);
      endcase
      begin
        wait (reg_req === 1'b1);
        #((cycles + fraction) * REG_PERIOD);
        core_reset_hold(RESET_EDGES);
      end
    join
    acks = reg_acks_this_request;
    if (acks != 1)
      fail($sformatf("transfer %0d with the core reset in cycle %0d: %0d acknowledges", kind, cycles, acks));
    reg_read(ADDR_ID, value);
    reg_read(ADDR_STATUS, value);
    case (kind)
      0:       reg_read(ADDR_TILES, value);
      1:       reg_read(ADDR_SHORT, value);
      default: ;
    endcase
    while (core_pin_low || core_high_samples < 20)
      @(posedge clk_core);
  endtask

  task automatic run_reset_xfer();
    logic [31:0] value;
    int          latency;

    load_case("workload");
    start_watchdog(2.0e6);
    power_up();
    load_table(1'b0);
    commit_table();
    append_tiles(0, 1, TABLE_A);
    append_branching_tile();
    append_short(1 % case_tiles, 10);
    wait_drained(60000);
    repeat (int'(IDLE_NS / REG_PERIOD) + 10) @(negedge clk_reg);
    reg_read(ADDR_TILES, value);
    latency = reg_latency;
    $display("NOTE a TILES_OUT read takes %0d clk_reg cycles from request to acknowledge", latency);
    for (int kind = 0; kind < 3; kind++)
      for (int cycles = 0; cycles <= latency + 3; cycles++) begin
        transfer_with_core_reset(kind, cycles, 0.25);
        transfer_with_core_reset(kind, cycles, 0.75);
      end
    final_register_checks();
  endtask

  task automatic run_framing();
    logic [31:0] value;

    load_case("framing");
    start_watchdog(1.5e6 + case_tiles * 300.0e3);
    power_up();
    load_table(1'b0);
    commit_table();
    if (case_short == 0 || case_long == 0)
      fail("the framing case lacks a short or a long tile");
    append_tiles(0, case_tiles, TABLE_A);
    wait_drained(case_tiles * 40000);
    final_register_checks();
    reg_read(ADDR_SHORT, value);
    expect_value("SHORT_COUNT", {16'b0, value[15:0]}, case_short);
    reg_read(ADDR_LONG, value);
    expect_value("LONG_COUNT", {16'b0, value[15:0]}, case_long);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[1:0]", {30'b0, value[1:0]}, {30'b0, case_long > 0, case_short > 0});

    // write-1-to-clear, one flag at a time; counters stay
    reg_write(ADDR_STATUS, 32'h1);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[1:0] after clearing bit 0", {30'b0, value[1:0]}, {30'b0, case_long > 0, 1'b0});
    reg_write(ADDR_STATUS, 32'h2);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[1:0] after clearing bit 1", {30'b0, value[1:0]}, 32'h0);
    reg_read(ADDR_SHORT, value);
    reg_read(ADDR_LONG, value);
  endtask

  task automatic run_adversarial();
    string  names [2];
    int     first;
    bit     started;
    longint worst;
    longint worst_all;

    names[0] = "adversarial";
    names[1] = "sparse";
    started   = 1'b0;
    worst_all = 0;
    start_watchdog(12.0e6);
    foreach (names[index]) begin
      if (index > 0 && !file_exists({"tests/cases/", names[index], ".meta.hex"})) begin
        $display("NOTE no %s case in tests/cases", names[index]);
        continue;
      end
      load_case(names[index]);
      if (!started)
        power_up();
      started = 1'b1;
      load_table(1'b0);
      commit_table();
      first = results_count;
      append_tiles(0, case_tiles, TABLE_A);
      wait_drained(case_tiles * 80000);
      report_figures(first, results_count - first, 1'b0, worst);
      if (worst > worst_all)
        worst_all = worst;

      // the flat tiles again with the second table (constant 128 for the single valid pixel)
      if (has_b) begin
        load_table(1'b1);
        commit_table();
        append_tiles(0, 2, TABLE_B);
        wait_drained(2 * 80000);
      end
    end
    $display("FIGURE worst_tile_cycles %0d", worst_all);
    final_register_checks();
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] pattern [128];

    load_case("commit");
    if (!has_b)
      abort_bench("the commit case has no second table");
    start_watchdog(3.0e6);
    power_up();
    master_linger = 1'b1;

    // identification, configuration and read-only counters ignore writes
    idle_register_checks();
    foreach (pattern[entry])
      pattern[entry] = random32();
    reg_write(ADDR_ID, ~ID_VALUE);
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_write(ADDR_TILES, 32'hFFFF_FFFF);
    reg_write(ADDR_SHORT, 32'hFFFF_FFFF);
    reg_write(ADDR_LONG, 32'hFFFF_FFFF);
    idle_register_checks();

    // every table address with two complementary patterns
    for (int pass = 0; pass < 2; pass++) begin
      for (int entry = 0; entry < 128; entry++)
        reg_write(ADDR_TABLE + 8'(entry), pass == 0 ? pattern[entry] : ~pattern[entry]);
      for (int entry = 0; entry < 128; entry++)
        reg_read(ADDR_TABLE + 8'(entry), value);
    end

    // unmapped addresses read 0 and ignore writes
    for (int addr = 8'h07; addr < 8'h80; addr++) begin
      reg_write(8'(addr), random32() | 32'h1);
      reg_read(8'(addr), value);
    end
    for (int entry = 0; entry < buckets; entry++)
      reg_read(ADDR_TABLE + 8'(entry), value);
    idle_register_checks();

    // a COMMIT write without bit 0 requests nothing
    load_table(1'b0);
    commit_table();
    load_table(1'b1);
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_read(ADDR_COMMIT, value);
    append_tiles(0, 1, TABLE_A);

    // commit during that tile's traversal, then a short and a long tile with table B
    commit_with_refused_write(~case_tableb[5 % buckets], 1'b0);
    append_short(1 % case_tiles, 100);
    append_long(2 % case_tiles, 3, TABLE_B);
    wait_drained(100000);
    repeat (int'(IDLE_NS / REG_PERIOD) + 10) @(negedge clk_reg);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[2:0] after a short tile, a long tile and a refused write", {29'b0, value[2:0]}, 32'h7);

    // write-1-to-clear bit by bit; the other bits do not clear
    reg_write(ADDR_STATUS, 32'h1);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[2:0]", {29'b0, value[2:0]}, 32'h6);
    reg_write(ADDR_STATUS, 32'hFFFF_FFF8);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[2:0]", {29'b0, value[2:0]}, 32'h6);
    reg_write(ADDR_STATUS, 32'h2);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[2:0]", {29'b0, value[2:0]}, 32'h4);
    reg_write(ADDR_STATUS, 32'h4);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS[2:0]", {29'b0, value[2:0]}, 32'h0);
    final_register_checks();
    reg_read(ADDR_TILES, value);
    expect_value("TILES_OUT", value, 32'd3);
    reg_read(ADDR_SHORT, value);
    expect_value("SHORT_COUNT", {16'b0, value[15:0]}, 32'd1);
    reg_read(ADDR_LONG, value);
    expect_value("LONG_COUNT", {16'b0, value[15:0]}, 32'd1);
  endtask

  // ============================================================================
  // Runs: numerator range and reset edges
  // ============================================================================
  task automatic start_test();
    if (!core_started || !reg_started)
      power_up();
    pace_mode  = PACE_FULL;
    ready_mode = READY_HIGH;
  endtask

  task automatic run_overflow();
    int filled;

    load_case("overflow");
    start_watchdog(1.0e6 + case_tiles * 400.0e3);
    start_test();
    load_table(1'b0);
    commit_table();
    filled = 0;
    for (int index = 0; index < case_tiles * TILE_PIXELS; index++)
      if (case_out[index][15])
        filled++;

    // every valid pixel holds 127, so the exact tree filter is 127 everywhere
    fill_low    = 127 * 16 - FILL_SLACK;
    fill_high   = 127 * 16 + FILL_SLACK;
    fill_count  = 0;
    fill_misses = 0;
    append_tiles(0, case_tiles, TABLE_A);
    wait_drained(case_tiles * 60000);
    fill_low = -1;
    if (fill_count != filled)
      fail($sformatf("%0d filled pixels left the block, the overflow case has %0d", fill_count, filled));
    if (fill_misses > 0)
      fail($sformatf("%0d of %0d filled pixels lie more than 1.0 from 127, the exact tree filter of a tile whose valid pixels are all 127",
                     fill_misses, fill_count));
    final_register_checks();
  endtask

  // One access raised at a falling edge of clk_reg and held through a register
  // reset whose pin falls `offset` ns after the rising edge that first samples
  // the request, and rises HELD_LOW cycles later.
  task automatic held_access(input bit we, input logic [7:0] addr, input logic [31:0] data, input real offset,
                             input logic [31:0] value_before, input logic [31:0] value_after);
    string       access;
    realtime     sampled;
    bit          fallen;
    bit          risen;
    bit          previous;
    bit          done;
    int          edges_low;
    int          edges_high;
    int          waited;
    logic [31:0] held_data;

    access = $sformatf("of %02x with rst_reg_n falling %0.1f ns after the request was sampled", addr, offset);
    if (we)
      access = {"write ", access};
    else
      access = {"read ", access};
    @(negedge clk_reg);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = we ? data : random32();
    reg_req   = 1'b1;
    @(posedge clk_reg);
    sampled    = $realtime;
    fallen     = 1'b0;
    risen      = 1'b0;
    previous   = 1'b0;
    done       = 1'b0;
    edges_low  = 0;
    edges_high = 0;
    fork
      begin
        #(offset);
        reg_reset_assert();
        #(HELD_LOW * REG_PERIOD);
        reg_reset_release();
      end
      while (!done) begin
        @(negedge clk_reg);
        fallen = last_reg_fall > sampled;
        risen  = fallen && last_reg_rise > last_reg_fall;
        if (fallen && $realtime - REG_PERIOD / 2.0 > last_reg_fall)
          edges_low++;
        if (risen && $realtime - REG_PERIOD / 2.0 > last_reg_rise)
          edges_high++;

        // reset window and acknowledges
        if (edges_low >= 5 && (!risen || edges_high < 4) && reg_ack !== 1'b0)
          fail($sformatf("%s: reg_ack is %b while the internal register reset is asserted", access, reg_ack));
        if (previous && reg_ack !== 1'b1 && edges_low < 4)
          fail($sformatf("%s: reg_ack fell with reg_req high before the internal register reset", access));
        if (reg_ack === 1'b1 && !previous) begin
          if (!risen) begin
            if (reg_rdata !== value_before)
              fail($sformatf("%s: reg_ack rose before the register reset was released with reg_rdata %08x, expected %08x from before the reset",
                             access, reg_rdata, value_before));
          end else begin
            if (reg_rdata !== value_after)
              fail($sformatf("%s: the access after the release returns reg_rdata %08x, expected %08x after the register reset",
                             access, reg_rdata, value_after));
            held_data = reg_rdata;
            done      = 1'b1;
          end
        end
        previous = reg_ack === 1'b1;
        if (risen && edges_high > HELD_LIMIT && !done) begin
          fail($sformatf("%s: no reg_ack within %0d clk_reg cycles of the release for the held request", access, HELD_LIMIT));
          done = 1'b1;
        end
      end
    join

    // exactly one acknowledge after the release, held until the request falls
    if (reg_ack === 1'b1) begin
      repeat (2) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1 || reg_rdata !== held_data)
          fail($sformatf("%s: reg_ack %b, reg_rdata %08x while reg_req is still high after reg_ack with %08x",
                         access, reg_ack, reg_rdata, held_data));
      end
      if (we)
        note_write(addr, data, $realtime);
    end
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack === 1'b1 && waited < 64) begin
      @(negedge clk_reg);
      waited++;
    end
    repeat (4) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail($sformatf("%s: reg_ack is %b after the request fell", access, reg_ack));
    end
  endtask

  task automatic run_reset_reg_access();
    logic [31:0] value;
    real         offset;

    load_case("workload");
    start_watchdog(2.0e6 + 45 * 200.0e3);
    start_test();
    reg_reset_pulse();
    load_table(1'b0);
    commit_table();

    // A TILES_OUT read, with one tile out before each reset. Offsets of whole
    // clk_reg periods are left out, since the pin would change on the edge.
    for (int step = 1; step < 48; step++) begin
      if (step % 16 == 0)
        continue;
      offset = 2.5 * step;
      append_tiles(0, 1, TABLE_A);
      wait_drained(40000);
      reg_read(ADDR_TILES, value);
      expect_value("TILES_OUT with one tile out", value, 32'd1);
      held_access(1'b0, ADDR_TILES, 32'h0, offset, 32'd1, 32'd0);
      reg_read(ADDR_TILES, value);
      expect_value($sformatf("TILES_OUT after the read held across a reset falling %0.1f ns after it", offset), value, 32'd0);
    end

    // a STATUS write clearing bit 0, which a one-pixel short tile has set
    for (int step = 1; step < 48; step++) begin
      if (step % 16 == 0)
        continue;
      offset = 2.5 * step;
      append_short(0, 1);
      wait_stream_position(stream_len, 2000);
      repeat (4) @(negedge clk_reg);
      reg_read(ADDR_STATUS, value);
      if (!value[0])
        fail("bench: STATUS[0] is not set after the short tile");
      held_access(1'b1, ADDR_STATUS, 32'h1, offset, 32'h0, 32'h0);
      reg_read(ADDR_STATUS, value);
      expect_value($sformatf("STATUS[2:0] after the write held across a reset falling %0.1f ns after it", offset),
                   {29'b0, value[2:0]}, 32'h0);
      reg_read(ADDR_SHORT, value);
      expect_value($sformatf("SHORT_COUNT after the write held across a reset falling %0.1f ns after it", offset), value, 32'h0);

      // the padded tile goes with a core reset
      core_reset_pulse(RESET_EDGES);
      while (core_pin_low || core_high_samples < 20)
        @(posedge clk_core);
    end
    append_tiles(1, 1, TABLE_A);
    wait_drained(40000);
    final_register_checks();
  endtask

  task automatic run_reset_status();
    logic [31:0] value;
    int          waited;

    load_case("workload");
    start_watchdog(1.0e6 + 2 * 250.0e3);
    start_test();
    load_table(1'b0);
    commit_table();
    reg_write(ADDR_STATUS, 32'h7);
    repeat (int'(IDLE_NS / REG_PERIOD) + 10) @(negedge clk_reg);

    // no tile in the block
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS before the register reset, no tile in the block", value, 32'h0);
    reg_reset_pulse();
    reg_read_at(ADDR_STATUS, value, 1'b1);
    expect_value("STATUS in the first access after a register reset, no tile in the block", value, 32'h0);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS in the second access after a register reset, no tile in the block", value, 32'h0);

    // a tile held at its first output pixel keeps its traversal busy
    ready_mode = READY_LOW;
    append_tiles(0, 1, TABLE_A);
    waited = 0;
    while (out_valid !== 1'b1 && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (out_valid !== 1'b1)
      abort_bench("the tile never reached its output phase");
    repeat (8) @(negedge clk_reg);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS before the register reset, tile held in its output phase", value, 32'h10);
    reg_reset_pulse();
    reg_read_at(ADDR_STATUS, value, 1'b1);
    expect_value("STATUS in the first access after a register reset, tile held in its output phase", value, 32'h10);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS in the second access after a register reset, tile held in its output phase", value, 32'h10);
    ready_mode = READY_HIGH;
    wait_drained(40000);
    final_register_checks();
  endtask

  // Core reset with its pin falling 0.3 of a period after edge 0. The held
  // output pixel, or the gated input transfer, is offered for edge `taken_edge`.
  task automatic core_reset_around(input int taken_edge, input bit output_side, output longint edge_zero);
    @(posedge clk_core);
    edge_zero = core_cycle;
    if (output_side)
      ready_cycle = core_cycle + taken_edge - 1;
    else
      gate_cycle = core_cycle + taken_edge - 1;
    #(0.3 * core_period);
    core_reset_assert();
    repeat (taken_edge) @(posedge clk_core);
    stream_abort_request = 1'b1;
    repeat (RESET_EDGES - taken_edge) @(posedge clk_core);
    #(0.3 * core_period);
    core_reset_release();
    while (core_pin_low || core_high_samples < 20)
      @(posedge clk_core);
    repeat (20) @(negedge clk_reg);
  endtask

  task automatic expect_counts(input string moment, input int tiles, input int shorts, input int longs);
    logic [31:0] value;
    reg_read(ADDR_TILES, value);
    expect_value({"TILES_OUT ", moment}, value, 32'(tiles));
    reg_read(ADDR_SHORT, value);
    expect_value({"SHORT_COUNT ", moment}, value, 32'(shorts));
    reg_read(ADDR_LONG, value);
    expect_value({"LONG_COUNT ", moment}, value, 32'(longs));
    reg_read(ADDR_STATUS, value);
    expect_value({"STATUS ", moment}, value, {30'b0, longs > 0, shorts > 0});
  endtask

  task automatic run_reset_counts();
    longint zero;
    int     first;
    string  moment;

    load_case("workload");
    start_watchdog(1.0e6 + 6 * 250.0e3);
    start_test();
    load_table(1'b0);
    commit_table();

    // Each step starts from a register reset, so it expects one count of its
    // own kind and none of the others.

    // last pixel of a tile taken at edge 1 to 4 after the pin falls
    ready_mode = READY_HOLD;
    for (int taken_edge = 1; taken_edge <= 4; taken_edge++) begin
      reg_reset_pulse();
      ready_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      first       = results_count;
      append_tiles(0, 1, TABLE_A);
      wait_last_pixel(40000);
      repeat (3) @(posedge clk_core);
      core_reset_around(taken_edge, 1'b1, zero);
      if (results_count != first + 1 || result_last_cycle[first] != zero + taken_edge)
        fail($sformatf("the frame writer could not take the last pixel at edge %0d after rst_core_n fell, before the internal reset", taken_edge));
      moment = $sformatf("after a core reset, with the last pixel of a tile taken at edge %0d after the pin fell", taken_edge);
      expect_counts(moment, 1, 0, 0);
    end

    // first extra pixel of a long tile taken at edge 1 to 4
    ready_mode = READY_HIGH;
    for (int taken_edge = 1; taken_edge <= 4; taken_edge++) begin
      reg_reset_pulse();
      gate_position = stream_len + TILE_PIXELS;
      gate_cycle    = 64'h7FFF_FFFF_FFFF_FFFF;
      append_long(0, 1, TABLE_A);
      wait_stream_position(gate_position, 40000);
      repeat (3) @(posedge clk_core);
      core_reset_around(taken_edge, 1'b0, zero);
      gate_cycle = 0;
      if (stream_pos != gate_position + 1 || last_taken_cycle != zero + taken_edge)
        fail($sformatf("the first extra pixel of the long tile was not taken at edge %0d after rst_core_n fell, before the internal reset", taken_edge));
      moment = $sformatf("after a core reset, with the first extra pixel of a long tile taken at edge %0d after the pin fell", taken_edge);
      expect_counts(moment, 0, 0, 1);
    end

    // in_last of a ten-pixel short tile taken at edge 1 to 4
    for (int taken_edge = 1; taken_edge <= 4; taken_edge++) begin
      reg_reset_pulse();
      gate_position = stream_len + 9;
      gate_cycle    = 64'h7FFF_FFFF_FFFF_FFFF;
      append_short(0, 10);
      wait_stream_position(gate_position, 40000);
      repeat (3) @(posedge clk_core);
      core_reset_around(taken_edge, 1'b0, zero);
      gate_cycle = 0;
      if (stream_pos != gate_position + 1 || last_taken_cycle != zero + taken_edge)
        fail($sformatf("the in_last transfer of the short tile was not taken at edge %0d after rst_core_n fell, before the internal reset", taken_edge));
      moment = $sformatf("after a core reset, with in_last of a short tile taken at edge %0d after the pin fell", taken_edge);
      expect_counts(moment, 0, 1, 0);
    end

    reg_reset_pulse();
    append_tiles(1, 1, TABLE_A);
    wait_drained(40000);
    final_register_checks();
    expect_counts("after the last tile", 1, 0, 0);
  endtask

  // ============================================================================
  // Start
  // ============================================================================
  task automatic init_state();
    errors               = 0;
`ifdef UPWARD_LANDING
    upward_landing::start();
`endif
    pace_mode            = PACE_FULL;
    pace_gap             = 1;
    ready_mode           = READY_HIGH;
    case_name            = "";
    case_lines           = 0;
    case_tiles           = 0;
    case_short           = 0;
    case_long            = 0;
    buckets              = 64;
    has_b                = 1'b0;
    stream_len           = 0;
    stream_pos           = 0;
    stream_abort_request = 1'b0;
    since_transfer       = 1_000_000;
    gap_left             = 0;
    stall_left           = 0;
    gate_position        = 0;
    gate_cycle           = 0;
    last_taken_cycle     = 0;
    ready_cycle          = 0;
    fill_low             = -1;
    fill_high            = -1;
    fill_count           = 0;
    fill_misses          = 0;
    watchdog_deadline    = 0.0;
    watchdog_running     = 1'b0;
    frame_count          = 0;
    frame_dropping       = 1'b0;
    frame_long_counted   = 1'b0;
    ring_head            = 0;
    ring_tail            = 0;
    out_index            = 0;
    tile_first_time      = 0.0;
    tile_bad_a           = 0;
    tile_bad_b           = 0;
    tile_bad_rule        = 0;
    tile_prints          = 0;
    first_bad_a          = -1;
    first_bad_b          = -1;
    prev_out_valid       = 1'b0;
    prev_out_ready       = 1'b0;
    prev_out_last        = 1'b0;
    prev_out_data        = 16'h0;
    results_count        = 0;
    tiles_checked        = 0;
    tiles_generic        = 0;
    tiles_flushed        = 0;
    event_count[0]       = 0;
    event_count[1]       = 0;
    event_count[2]       = 0;
    reg_clear_count      = 0;
    flag_clear_time[0]   = 0.0;
    flag_clear_time[1]   = 0.0;
    last_core_fall       = 0.0;
    last_core_rise       = 0.0;
    last_reg_fall        = 0.0;
    last_reg_rise        = 0.0;
    last_busy_time       = 0.0;
    core_cycle           = 0;
    core_pin_low         = 1'b0;
    core_low_samples     = 0;
    core_high_samples    = 0;
    core_last_low        = 0;
    core_in_reset        = 1'b0;
    core_quiet           = 1'b1;
    core_started         = 1'b0;
    reg_pin_low          = 1'b0;
    reg_low_samples      = 0;
    reg_high_samples     = 0;
    reg_last_low         = 0;
    reg_in_reset         = 1'b0;
    reg_quiet            = 1'b1;
    reg_started          = 1'b0;
    reg_prev_req         = 1'b0;
    reg_prev_ack         = 1'b0;
    reg_acks_this_request = 0;
    reg_ack_hold         = 0;
    reg_req_time         = 0.0;
    reg_ack_time         = 0.0;
    reg_latency          = 0;
    master_linger        = 1'b0;
    commit_maybe_pending = 1'b0;
    commit_ack_time      = 0.0;
    commit_write_time    = 0.0;
    pending_zero_time    = 0.0;
    status2_expect       = 0;
    table_write_latency  = 0;
    for (int entry = 0; entry < 128; entry++) begin
      shadow[entry]       = 8'h00;
      shadow_known[entry] = 1'b1;
    end

    // ports
    clk_core   = 1'b0;
    clk_reg    = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    in_valid   = 1'b0;
    in_last    = 1'b0;
    in_data    = 32'h0;
    out_ready  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = 8'h0;
    reg_wdata  = 32'h0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 8'h0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":         run_workload();
      "stalls":           run_stalls();
      "paced":            run_commit(1'b1);
      "commit":           run_commit(1'b0);
      "reset_core":       run_reset_core();
      "reset_reg":        run_reset_reg();
      "reset_both":       run_reset_both();
      "reset_xfer":       run_reset_xfer();
      "framing":          run_framing();
      "adversarial":      run_adversarial();
      "regs":             run_regs();
      "overflow":         run_overflow();
      "reset_reg_access": run_reset_reg_access();
      "reset_status":     run_reset_status();
      "reset_counts":     run_reset_counts();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int start;

    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (rng_state == 32'h0)
      rng_state = 32'h1;
    $display("NOTE run %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, seed, core_period, REG_PERIOD);

    // clocks, each with a sampling point just before its rising edge
    fork
      begin
        #(CORE_PHASE - SAMPLE_LEAD);
        forever begin
          -> core_sample;
          #(SAMPLE_LEAD);
          clk_core = 1'b1;
          #(core_period / 2.0);
          clk_core = 1'b0;
          #(core_period / 2.0 - SAMPLE_LEAD);
        end
      end
      begin
        #(REG_PHASE - SAMPLE_LEAD);
        forever begin
          -> reg_sample;
          #(SAMPLE_LEAD);
          clk_reg = 1'b1;
          #(REG_PERIOD / 2.0);
          clk_reg = 1'b0;
          #(REG_PERIOD / 2.0 - SAMPLE_LEAD);
        end
      end
    join_none

    // tests separated by commas run one after another
    start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        run_test(test_name.substr(start, index - 1));
        start = index + 1;
      end
    finish_bench();
  end

endmodule
