// ==============================================================================
// aggregation.sv               Upward and downward tree passes
// ==============================================================================

module aggregation #(
    parameter int BUCKETS = 64,
    parameter int EXP_W   = 8,
    parameter int FRAC_W  = 11,
    parameter int NUM_W   = 13
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start_up,
    input  logic                 start_down,
    output logic                 busy,
    output logic                 done,

    // working similarity table, stable during traversal
    input  logic [BUCKETS*8-1:0] similarity_table,

    // order list
    output logic                 order_p1_en,
    output logic [8:0]           order_p1_addr,
    input  logic [31:0]          order_p1_rdata,

    // weights of the traversal buffer
    output logic                 weights_p1_en,
    output logic [8:0]           weights_p1_addr,
    input  logic [31:0]          weights_p1_rdata,

    // pixels of the traversal buffer
    output logic                 pixels_p1_en,
    output logic [9:0]           pixels_p1_addr,
    input  logic [7:0]           pixels_p1_rdata,

    // sums of even nodes
    output logic                 sums_0_p0_en,
    output logic                 sums_0_p0_we,
    output logic [3:0]           sums_0_p0_wmask,
    output logic [8:0]           sums_0_p0_addr,
    output logic [31:0]          sums_0_p0_wdata,
    input  logic [31:0]          sums_0_p0_rdata,
    output logic                 sums_0_p1_en,
    output logic [8:0]           sums_0_p1_addr,
    input  logic [31:0]          sums_0_p1_rdata,

    // sums of odd nodes
    output logic                 sums_1_p0_en,
    output logic                 sums_1_p0_we,
    output logic [3:0]           sums_1_p0_wmask,
    output logic [8:0]           sums_1_p0_addr,
    output logic [31:0]          sums_1_p0_wdata,
    input  logic [31:0]          sums_1_p0_rdata,
    output logic                 sums_1_p1_en,
    output logic [8:0]           sums_1_p1_addr,
    input  logic [31:0]          sums_1_p1_rdata
);

    localparam int WORD_W      = EXP_W + FRAC_W + NUM_W;
    localparam int BIAS        = (1 << EXP_W) - 12;
    localparam int GUARD       = NUM_W - 8;
    localparam int BUCKET_W    = (BUCKETS > 1) ? $clog2(BUCKETS) : 1;
    localparam int NODES       = 1024;
    localparam int QUEUE_DEPTH = 8;
    localparam int WRITE_DEPTH = 8;
    localparam int RECENT      = 7;

    localparam logic [1:0] LEFT  = 2'd0;
    localparam logic [1:0] UP    = 2'd1;
    localparam logic [1:0] RIGHT = 2'd2;
    localparam logic [1:0] DOWN  = 2'd3;

    // sources of the child sum (upward) or parent value (downward)
    localparam logic [2:0] FROM_MEMORY  = 3'd0;
    localparam logic [2:0] FROM_RESULT  = 3'd1;
    localparam logic [2:0] FROM_HIST_1  = 3'd2;
    localparam logic [2:0] FROM_HIST_2  = 3'd3;
    localparam logic [2:0] FROM_FRESH   = 3'd4;
    localparam logic [2:0] FROM_SIBLING = 3'd5;
    localparam logic [2:0] FROM_HIST_3  = 3'd6;

    // ---------------------------------------------------------------------------
    // Pass control
    // ---------------------------------------------------------------------------
    logic                running;
    logic                upward;
    logic [10:0]         taken;
    logic                pipeline_empty;
    logic                finished;

    // ---------------------------------------------------------------------------
    // Downward order queue
    // ---------------------------------------------------------------------------
    // Downward, order words are read ahead, two entries per word. Each entry
    // is kept with its parent node, which the hazard compare needs early in
    // the cycle.
    typedef struct packed {
        logic       root;
        logic       first;
        logic [1:0] direction;
        logic [9:0] node;
        logic [9:0] parent;
    } entry_t;

    entry_t              queue [QUEUE_DEPTH];
    logic [2:0]          queue_read;
    logic [2:0]          queue_write;
    logic [3:0]          queue_count;
    logic [3:0]          queue_level;
    logic [9:0]          words_left;
    logic [8:0]          word_address;
    logic                word_issue;
    logic [2:0]          word_valid;
    logic                pop;

    assign word_issue = running & ~upward & (words_left != 0) & (queue_level <= 4'(QUEUE_DEPTH - 2));

    function automatic entry_t unpack_entry(input logic [15:0] half);
        entry_t result;
        result.root      = half[13];
        result.first     = half[12];
        result.direction = half[11:10];
        result.node      = half[9:0];
        case (half[11:10])
            LEFT:    result.parent = half[9:0] - 10'd1;
            UP:      result.parent = half[9:0] - 10'd32;
            RIGHT:   result.parent = half[9:0] + 10'd1;
            DOWN:    result.parent = half[9:0] + 10'd32;
        endcase
        return result;
    endfunction

    entry_t              early_entry;
    entry_t              late_entry;

    assign early_entry = unpack_entry(order_p1_rdata[15:0]);
    assign late_entry  = unpack_entry(order_p1_rdata[31:16]);

    // The entries are reset because the decision reads the head before the
    // first word arrives, and its fields enter the reset pipeline stages.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < QUEUE_DEPTH; k++) begin
                queue[k] <= '0;
            end
        end else if (word_valid[2]) begin
            queue[queue_write]        <= early_entry;
            queue[queue_write + 3'd1] <= late_entry;
        end
    end

    // ---------------------------------------------------------------------------
    // Upward order reads
    // ---------------------------------------------------------------------------
    // Upward, every entry has a read of its own, one per cycle, and the node
    // is decided straight from the capture register of the order memory.
    typedef struct packed {
        logic       valid;
        logic [9:0] index;
    } fetch_t;

    fetch_t              fetch_1;
    fetch_t              fetch_2;
    fetch_t              retry;
    fetch_t              issue;
    logic [9:0]          fetch_index;
    logic                fetch_more;
    entry_t              fetched;

    assign fetched = unpack_entry(fetch_2.index[0] ? order_p1_rdata[31:16] : order_p1_rdata[15:0]);

    // ---------------------------------------------------------------------------
    // Decision
    // ---------------------------------------------------------------------------
    entry_t              queued;
    entry_t              head;
    logic                have;

    assign queued = queue[queue_read];
    assign head   = upward ? fetched : queued;
    assign have   = running & (upward ? fetch_2.valid : (queue_count != 0));

    // Nodes decided in the last cycles: upward keeps the parent of each group
    // that a node closes, downward the node itself.
    logic [RECENT:1]     recent_valid;
    logic [9:0]          recent_key [RECENT+1];
    logic [9:0]          match_key;
    logic [RECENT:1]     match;

    // Upward the key bypasses the head select and the parent adder, because
    // this compare lies on the path from the order data to the macro pins.
    assign match_key = upward ? fetched.node : queued.parent;

    always_comb begin
        for (int k = 1; k <= RECENT; k++) begin
            match[k] = recent_valid[k] & (recent_key[k] == match_key);
        end
    end

    // Upward, the closing child of a group is written six cycles after its
    // decision, and its group sum sits in the result register in that cycle.
    // The parent takes the sum two cycles after its own decision, so it
    // forwards when decided four to six cycles after the closing child and
    // reads its word from memory from seven cycles on. Downward, a result
    // sits in the accumulator ten cycles after its node and is written one
    // cycle later.
    logic                hazard_stall;
    logic [2:0]          source;

    always_comb begin
        hazard_stall = 1'b0;
        source       = FROM_MEMORY;
        if (upward) begin
            hazard_stall = |match[3:1];
            if (match[4]) begin
                source = FROM_RESULT;
            end else if (match[5]) begin
                source = FROM_HIST_1;
            end else if (match[6]) begin
                source = FROM_HIST_2;
            end
        end else if (!head.first) begin
            source = FROM_SIBLING;
        end else begin
            hazard_stall = |match[2:1];
            if (match[3]) begin
                source = FROM_FRESH;
            end else if (match[4]) begin
                source = FROM_RESULT;
            end else if (match[5]) begin
                source = FROM_HIST_1;
            end else if (match[6]) begin
                source = FROM_HIST_2;
            end else if (match[7]) begin
                source = FROM_HIST_3;
            end
        end
    end

    // Downward parent reads from memory leave four cycles after the decision,
    // on port 0 unless a result write has it, else on port 1.
    typedef struct packed {
        logic       valid;
        logic       bank;
        logic       second_port;
        logic [8:0] word;
    } late_read_t;

    late_read_t [3:1]    late_read;
    logic                late_needed;
    logic                late_port_busy;
    logic                late_blocks;
    logic [9:0]          writer_key;

    assign late_needed    = ~upward & head.first & (source == FROM_MEMORY);
    assign writer_key     = recent_key[7];
    assign late_port_busy = recent_valid[7] & (writer_key[0] == head.parent[0]);
    assign late_blocks    = late_read[3].valid & late_read[3].second_port & (late_read[3].bank == head.node[0]);

    // Upward results wait in one queue per bank for a free write cycle.
    logic [3:0]          write_credit [2];
    logic                credit_stall;

    assign credit_stall = upward & (write_credit[head.node[0]] >= 4'(WRITE_DEPTH));

    logic                skip_root;
    logic                decide;
    logic                stall;
    logic                stall_late;

    assign skip_root  = have & ~upward & head.root;
    assign decide     = have & ~skip_root & ~hazard_stall & ~credit_stall & ~(~upward & late_blocks);
    assign pop        = ~upward & (decide | skip_root);
    assign stall      = upward & have & (hazard_stall | credit_stall);
    assign stall_late = stall & match[1];

    // A node that stalls is read again, and the read behind it is dropped.
    // The new read is decided two cycles later, or three when the closing
    // child was decided in the cycle before, so that it meets the forwarding
    // window. A credit stall simply reads again until a credit is free.
    always_comb begin
        if (stall) begin
            issue.valid = ~stall_late;
            issue.index = fetch_2.index;
        end else if (retry.valid) begin
            issue = retry;
        end else begin
            issue.valid = running & upward & fetch_more;
            issue.index = fetch_index;
        end
    end

    // ---------------------------------------------------------------------------
    // Reads at the decision
    // ---------------------------------------------------------------------------
    logic [9:0]          edge_pixel;
    logic                edge_byte;
    logic                own_read;

    always_comb begin
        case (head.direction)
            LEFT:    edge_pixel = head.node - 10'd1;
            UP:      edge_pixel = head.node - 10'd32;
            default: edge_pixel = head.node;
        endcase
    end

    assign edge_byte = head.direction[0];
    assign own_read  = decide & (~upward | (source == FROM_MEMORY));

    logic [1:0]          late_fire;
    logic [1:0]          own_fire;

    assign own_fire[0]  = own_read & ~head.node[0];
    assign own_fire[1]  = own_read & head.node[0];
    assign late_fire[0] = late_read[3].valid & (late_read[3].bank == 1'b0);
    assign late_fire[1] = late_read[3].valid & (late_read[3].bank == 1'b1);

    // ---------------------------------------------------------------------------
    // Pipeline tags
    // ---------------------------------------------------------------------------
    // Stage k holds the node decided k cycles ago. Nothing stalls after the
    // decision, so every step below sits at a fixed stage.
    typedef struct packed {
        logic       valid;
        logic       root;
        logic       first;
        logic [9:0] node;
        logic [9:0] parent;
        logic [2:0] source;
        logic       edge_half;
        logic       edge_byte;
        logic       late_bank;
        logic       late_second_port;
    } stage_t;

    stage_t [10:1]       stage;
    stage_t              decided;

    always_comb begin
        decided                  = '0;
        decided.valid            = decide;
        decided.root             = head.root;
        decided.first            = head.first;
        decided.node             = head.node;
        decided.parent           = head.parent;
        decided.source           = source;
        decided.edge_half        = edge_pixel[0];
        decided.edge_byte        = edge_byte;
        decided.late_bank        = head.parent[0];
        decided.late_second_port = late_port_busy;
    end

    // ---------------------------------------------------------------------------
    // Similarity and keep factor
    // ---------------------------------------------------------------------------
    logic [15:0]         edge_half_word;
    logic [7:0]          edge_weight;
    logic [BUCKET_W-1:0] bucket;
    logic [7:0]          similarity;
    logic [7:0]          similarity_4;
    logic [7:0]          similarity_5;
    logic [7:0]          similarity_6;
    logic [7:0]          scale_factor;
    logic [16:0]         keep_factor;

    stage_t              lookup;

    assign lookup         = upward ? stage[2] : stage[3];
    assign edge_half_word = lookup.edge_half ? weights_p1_rdata[31:16] : weights_p1_rdata[15:0];
    assign edge_weight    = lookup.edge_byte ? edge_half_word[15:8] : edge_half_word[7:0];
    assign bucket         = edge_weight[BUCKET_W-1:0];
    assign similarity     = similarity_table[bucket*8 +: 8];

    always_ff @(posedge clk) begin
        similarity_4 <= similarity;
        similarity_5 <= similarity_4;
        similarity_6 <= similarity_5;
    end

    // A zero factor gives an exact zero product. Empty slots and the product
    // that a pass does not use are zeroed this way, so the sibling loop needs
    // no gating of its own and both products drain to zero before the next
    // pass starts. Both factors are registered, so the pass select stays out
    // of the multipliers.
    always_ff @(posedge clk) begin
        if (upward) begin
            scale_factor <= (stage[2].valid & ~stage[2].root) ? similarity : 8'd0;
            keep_factor  <= '0;
        end else begin
            scale_factor <= stage[6].valid ? similarity_6 : 8'd0;
            keep_factor  <= stage[4].valid ? 17'h10000 - (17'(similarity_4) * 17'(similarity_4)) : '0;
        end
    end

    // ---------------------------------------------------------------------------
    // Accumulator and its history
    // ---------------------------------------------------------------------------
    logic [WORD_W-1:0]   acc;
    logic [WORD_W-1:0]   acc_next;
    logic [WORD_W-1:0]   result;
    logic [WORD_W-1:0]   history_1;
    logic [WORD_W-1:0]   history_2;
    logic [WORD_W-1:0]   history_3;

    always_ff @(posedge clk) begin
        history_1 <= result;
        history_2 <= history_1;
        history_3 <= history_2;
    end

    // ---------------------------------------------------------------------------
    // Upward total
    // ---------------------------------------------------------------------------
    logic [WORD_W-1:0]   own_pair;
    logic [WORD_W-1:0]   child_sum;
    logic [WORD_W-1:0]   total;

    assign own_pair = pixels_p1_rdata[7] ? {EXP_W'(BIAS), {FRAC_W{1'b0}}, NUM_W'(pixels_p1_rdata[6:0]) << GUARD} : '0;

    // The child sum select is decoded one cycle ahead into registers without
    // a reset, because the node total has one cycle from its operands.
    logic                take_result;
    logic                take_history_1;
    logic                take_history_2;
    logic                take_sums_0;
    logic                take_sums_1;

    always_ff @(posedge clk) begin
        take_result    <= stage[1].source == FROM_RESULT;
        take_history_1 <= stage[1].source == FROM_HIST_1;
        take_history_2 <= stage[1].source == FROM_HIST_2;
        take_sums_0    <= stage[1].source == FROM_MEMORY & ~stage[1].node[0];
        take_sums_1    <= stage[1].source == FROM_MEMORY & stage[1].node[0];
    end

    assign child_sum = ({WORD_W{take_result}} & result) | ({WORD_W{take_history_1}} & history_1) |
                       ({WORD_W{take_history_2}} & history_2) | ({WORD_W{take_sums_0}} & sums_0_p1_rdata) |
                       ({WORD_W{take_sums_1}} & sums_1_p1_rdata);

    // Same adder as the sibling loop, so the total takes one cycle.
    pair_add #(
        .EXP_W  (EXP_W),
        .FRAC_W (FRAC_W),
        .NUM_W  (NUM_W)
    ) u_total (
        .first  (own_pair),
        .second (child_sum),
        .sum    (total)
    );

    // ---------------------------------------------------------------------------
    // Downward operands
    // ---------------------------------------------------------------------------
    logic [WORD_W-1:0]   up_value_4;
    logic [WORD_W-1:0]   up_value_5;
    logic [WORD_W-1:0]   parent_value;
    logic [WORD_W-1:0]   late_word;
    logic [WORD_W-1:0]   scale_operand;
    logic [WORD_W-1:0]   operand;
    logic [WORD_W-1:0]   operand_next;

    always_ff @(posedge clk) begin
        up_value_4 <= stage[3].node[0] ? sums_1_p1_rdata : sums_0_p1_rdata;
        up_value_5 <= up_value_4;
    end

    always_comb begin
        case ({stage[6].late_bank, stage[6].late_second_port})
            2'b00:   late_word = sums_0_p0_rdata;
            2'b01:   late_word = sums_0_p1_rdata;
            2'b10:   late_word = sums_1_p0_rdata;
            default: late_word = sums_1_p1_rdata;
        endcase
    end

    // A sibling takes the value that the node ahead of it uses this cycle.
    always_comb begin
        if (upward) begin
            operand_next = total;
        end else begin
            case (stage[6].source)
                FROM_RESULT:  operand_next = result;
                FROM_HIST_1:  operand_next = history_1;
                FROM_HIST_2:  operand_next = history_2;
                FROM_HIST_3:  operand_next = history_3;
                FROM_SIBLING: operand_next = stage[7].valid ? scale_operand : parent_value;
                default:      operand_next = late_word;
            endcase
        end
    end

    logic                take_fresh;

    always_ff @(posedge clk) begin
        operand    <= operand_next;
        take_fresh <= ~upward & stage[6].valid & (stage[6].source == FROM_FRESH);
        if (stage[7].valid) begin
            parent_value <= scale_operand;
        end
    end

    // A parent decided three cycles ahead arrives straight from the adder.
    assign scale_operand = take_fresh ? result : operand;

    // ---------------------------------------------------------------------------
    // Products
    // ---------------------------------------------------------------------------
    logic [WORD_W-1:0]   scaled;
    logic [WORD_W-1:0]   kept;

    pair_mul #(
        .EXP_W   (EXP_W),
        .FRAC_W  (FRAC_W),
        .NUM_W   (NUM_W),
        .SCALE_W (8),
        .SHIFT   (8)
    ) u_scale (
        .clk     (clk),
        .pair    (scale_operand),
        .scale   (scale_factor),
        .product (scaled)
    );

    pair_mul #(
        .EXP_W   (EXP_W),
        .FRAC_W  (FRAC_W),
        .NUM_W   (NUM_W),
        .SCALE_W (17),
        .SHIFT   (16)
    ) u_keep (
        .clk     (clk),
        .pair    (up_value_5),
        .scale   (keep_factor),
        .product (kept)
    );

    // ---------------------------------------------------------------------------
    // Accumulate
    // ---------------------------------------------------------------------------
    // Upward this is the sibling loop: the first contribution of a group adds
    // to zero, every later one to the accumulator, in one cycle. Downward the
    // same adder sums the two products. The registers load every cycle and an
    // empty slot adds an exact zero, so the loop has no enable multiplexer.
    stage_t              loop;
    logic                loop_valid;
    logic                acc_clear;
    logic [WORD_W-1:0]   loop_first;
    logic [WORD_W-1:0]   loop_second;

    assign loop        = upward ? stage[5] : stage[9];
    assign loop_valid  = loop.valid & ~loop.root;
    assign loop_first  = acc | kept;
    assign loop_second = scaled;

    pair_add #(
        .EXP_W  (EXP_W),
        .FRAC_W (FRAC_W),
        .NUM_W  (NUM_W)
    ) u_accumulate (
        .first  (loop_first),
        .second (loop_second),
        .sum    (acc_next)
    );

    // The accumulator is cleared behind a closing child and held at zero
    // downward. Clearing after the adder keeps the clear fan-out off the loop.
    assign acc_clear = ~upward | (loop_valid & loop.first);

    always_ff @(posedge clk) begin
        acc    <= acc_clear ? '0 : acc_next;
        result <= acc_next;
    end

    // Upward, every child writes the sum of its group so far to its parent's
    // word, straight from the adder and beside the result register, so that
    // each contribution lands 6 cycles after its own decision. The closing
    // child's write carries the whole group sum. Downward results are written
    // from the result register one cycle after the loop.
    stage_t              last;
    logic                last_valid;

    assign last       = stage[10];
    assign last_valid = last.valid & ~last.root;

    // ---------------------------------------------------------------------------
    // Upward result queues
    // ---------------------------------------------------------------------------
    logic [8:0]          result_words [2][WRITE_DEPTH];
    logic [WORD_W-1:0]   result_values [2][WRITE_DEPTH];
    logic [2:0]          result_head [2];
    logic [2:0]          result_tail [2];
    logic [3:0]          result_count [2];
    logic [1:0]          result_push;
    logic [1:0]          result_pop;
    logic [1:0]          group_write;
    logic [1:0]          result_write;

    assign result_push[0] = upward & stage[3].valid & ~stage[3].node[0];
    assign result_push[1] = upward & stage[3].valid & stage[3].node[0];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            group_write[b]  = upward & loop_valid & (loop.parent[0] == 1'(b));
            result_write[b] = ~upward & last_valid & (last.node[0] == 1'(b));
            result_pop[b]   = upward & ~group_write[b] & (result_count[b] != 0);
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (result_push[b]) begin
                result_words[b][result_tail[b]]  <= stage[3].node[9:1];
                result_values[b][result_tail[b]] <= operand;
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Memory requests
    // ---------------------------------------------------------------------------
    // Upward, the reads of the decided node and the next order read go to the
    // macro pins in the decision cycle, so the macros sample them at its end
    // and read data returns two cycles after the decision. Downward, every
    // request leaves from a register one cycle after its decision, and read
    // data returns three cycles after it. Port 0 carries the writes and,
    // downward, parent reads in cycles without a write.
    logic [1:0]          write_enable;
    logic [1:0]          late_first_port;
    logic [1:0]          late_second_port;

    assign late_first_port[0]  = late_fire[0] & ~late_read[3].second_port;
    assign late_first_port[1]  = late_fire[1] & ~late_read[3].second_port;
    assign late_second_port[0] = late_fire[0] & late_read[3].second_port;
    assign late_second_port[1] = late_fire[1] & late_read[3].second_port;
    assign write_enable[0]     = sums_0_p0_we;
    assign write_enable[1]     = sums_1_p0_we;

    logic [1:0]          write_next;
    logic [8:0]          write_word [2];
    logic [WORD_W-1:0]   write_value [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            write_next[b]  = group_write[b] | result_write[b] | result_pop[b];
            write_word[b]  = '0;
            write_value[b] = '0;
            if (group_write[b]) begin
                write_word[b]  = loop.parent[9:1];
                write_value[b] = acc_next;
            end else if (result_write[b]) begin
                write_word[b]  = last.node[9:1];
                write_value[b] = result;
            end else if (result_pop[b]) begin
                write_word[b]  = result_words[b][result_head[b]];
                write_value[b] = result_values[b][result_head[b]];
            end else if (late_first_port[b]) begin
                write_word[b]  = late_read[3].word;
            end
        end
    end

    // downward read requests
    logic                order_request_en;
    logic [8:0]          order_request_addr;
    logic                weights_request_en;
    logic [8:0]          weights_request_addr;
    logic [1:0]          sums_request_en;
    logic [8:0]          sums_request_addr [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_request_en     <= 1'b0;
            order_request_addr   <= '0;
            weights_request_en   <= 1'b0;
            weights_request_addr <= '0;
            sums_request_en      <= '0;
            for (int b = 0; b < 2; b++) begin
                sums_request_addr[b] <= '0;
            end
        end else begin
            order_request_en     <= word_issue;
            order_request_addr   <= word_issue ? word_address : '0;
            weights_request_en   <= decide & ~upward & ~head.root;
            weights_request_addr <= (decide & ~upward & ~head.root) ? edge_pixel[9:1] : '0;
            for (int b = 0; b < 2; b++) begin
                sums_request_en[b]   <= (~upward & own_fire[b]) | late_second_port[b];
                sums_request_addr[b] <= (~upward & own_fire[b]) ? head.node[9:1] : (late_second_port[b] ? late_read[3].word : '0);
            end
        end
    end

    // read ports
    assign order_p1_en     = upward ? issue.valid : order_request_en;
    assign order_p1_addr   = upward ? issue.index[9:1] : order_request_addr;
    assign weights_p1_en   = upward ? (decide & ~head.root) : weights_request_en;
    assign weights_p1_addr = upward ? edge_pixel[9:1] : weights_request_addr;
    assign pixels_p1_en    = decide & upward;
    assign pixels_p1_addr  = head.node;
    assign sums_0_p1_en    = upward ? own_fire[0] : sums_request_en[0];
    assign sums_0_p1_addr  = upward ? head.node[9:1] : sums_request_addr[0];
    assign sums_1_p1_en    = upward ? own_fire[1] : sums_request_en[1];
    assign sums_1_p1_addr  = upward ? head.node[9:1] : sums_request_addr[1];

    // write ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_0_p0_en    <= 1'b0;
            sums_0_p0_we    <= 1'b0;
            sums_0_p0_wmask <= '0;
            sums_0_p0_addr  <= '0;
            sums_0_p0_wdata <= '0;
            sums_1_p0_en    <= 1'b0;
            sums_1_p0_we    <= 1'b0;
            sums_1_p0_wmask <= '0;
            sums_1_p0_addr  <= '0;
            sums_1_p0_wdata <= '0;
        end else begin
            sums_0_p0_en    <= write_next[0] | late_first_port[0];
            sums_0_p0_we    <= write_next[0];
            sums_0_p0_wmask <= write_next[0] ? 4'b1111 : 4'b0000;
            sums_0_p0_addr  <= write_word[0];
            sums_0_p0_wdata <= write_value[0];
            sums_1_p0_en    <= write_next[1] | late_first_port[1];
            sums_1_p0_we    <= write_next[1];
            sums_1_p0_wmask <= write_next[1] ? 4'b1111 : 4'b0000;
            sums_1_p0_addr  <= write_word[1];
            sums_1_p0_wdata <= write_value[1];
        end
    end

    // ---------------------------------------------------------------------------
    // Control registers
    // ---------------------------------------------------------------------------
    logic                any_stage;
    logic                any_fetch;
    logic                any_late;
    logic                any_result;

    always_comb begin
        any_stage = 1'b0;
        for (int k = 1; k <= 10; k++) begin
            any_stage = any_stage | stage[k].valid;
        end
    end

    assign any_fetch      = fetch_1.valid | fetch_2.valid | retry.valid;
    assign any_late       = late_read[1].valid | late_read[2].valid | late_read[3].valid;
    assign any_result     = (result_count[0] != 0) | (result_count[1] != 0);
    assign pipeline_empty = ~any_stage & ~any_fetch & ~any_late & ~any_result & (write_enable == 2'b00);
    assign finished       = running & (taken == 11'(NODES)) & pipeline_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            upward       <= 1'b0;
            done         <= 1'b0;
            taken        <= '0;
            words_left   <= '0;
            word_address <= '0;
            word_valid   <= '0;
            fetch_1      <= '0;
            fetch_2      <= '0;
            retry        <= '0;
            fetch_index  <= '0;
            fetch_more   <= 1'b0;
            queue_read   <= '0;
            queue_write  <= '0;
            queue_count  <= '0;
            queue_level  <= '0;
            recent_valid <= '0;
            for (int k = 1; k <= RECENT; k++) begin
                recent_key[k] <= '0;
            end
            for (int k = 1; k <= 10; k++) begin
                stage[k] <= '0;
            end
            for (int k = 1; k <= 3; k++) begin
                late_read[k] <= '0;
            end
            for (int b = 0; b < 2; b++) begin
                write_credit[b] <= '0;
                result_head[b]  <= '0;
                result_tail[b]  <= '0;
                result_count[b] <= '0;
            end
        end else begin
            done <= 1'b0;

            // pass start and end
            if (!running && (start_up || start_down)) begin
                running      <= 1'b1;
                upward       <= start_up;
                taken        <= '0;
                words_left   <= 10'd512;
                word_address <= 9'd0;
                fetch_index  <= 10'(NODES - 1);
                fetch_more   <= start_up;
            end else if (finished) begin
                running <= 1'b0;
                done    <= 1'b1;
            end

            // downward order words
            word_valid <= {word_valid[1:0], word_issue};
            if (word_issue) begin
                words_left   <= words_left - 10'd1;
                word_address <= word_address + 9'd1;
            end
            if (word_valid[2]) begin
                queue_write <= queue_write + 3'd2;
            end
            if (pop) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_count <= queue_count + (word_valid[2] ? 4'd2 : 4'd0) - 4'(pop);
            queue_level <= queue_level + (word_issue ? 4'd2 : 4'd0) - 4'(pop);
            if (decide | skip_root) begin
                taken <= taken + 11'd1;
            end

            // upward order reads
            fetch_1           <= issue;
            fetch_2           <= stall ? '0 : fetch_1;
            retry.valid       <= stall_late;
            retry.index       <= fetch_2.index;
            if (issue.valid) begin
                fetch_index <= issue.index - 10'd1;
                fetch_more  <= issue.index != 10'd0;
            end

            // decision history
            recent_valid[1] <= decide & (upward ? (head.first & ~head.root) : 1'b1);
            recent_key[1]   <= upward ? head.parent : head.node;
            for (int k = 2; k <= RECENT; k++) begin
                recent_valid[k] <= recent_valid[k-1];
                recent_key[k]   <= recent_key[k-1];
            end

            // pipeline
            stage[1] <= decided;
            for (int k = 2; k <= 10; k++) begin
                stage[k] <= stage[k-1];
            end

            late_read[1].valid       <= decide & late_needed;
            late_read[1].bank        <= head.parent[0];
            late_read[1].second_port <= late_port_busy;
            late_read[1].word        <= head.parent[9:1];
            late_read[2]             <= late_read[1];
            late_read[3]             <= late_read[2];

            // result queues and writes
            for (int b = 0; b < 2; b++) begin
                if (result_push[b]) begin
                    result_tail[b] <= (result_tail[b] == 3'(WRITE_DEPTH - 1)) ? 3'd0 : result_tail[b] + 3'd1;
                end
                if (result_pop[b]) begin
                    result_head[b] <= (result_head[b] == 3'(WRITE_DEPTH - 1)) ? 3'd0 : result_head[b] + 3'd1;
                end
                result_count[b] <= result_count[b] + 4'(result_push[b]) - 4'(result_pop[b]);
                write_credit[b] <= write_credit[b] + {3'b000, decide & upward & (head.node[0] == 1'(b))} - {3'b000, result_pop[b]};
            end
        end
    end

    assign busy = running;

endmodule
