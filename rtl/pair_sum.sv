// ==============================================================================
// pair_sum.sv                  Sum and renormalization of aligned pairs
// ==============================================================================

module pair_sum #(
    parameter int EXP_W  = 8,
    parameter int FRAC_W = 11,
    parameter int NUM_W  = 13
) (
    input  logic [EXP_W-1:0]               big_exp,
    input  logic [FRAC_W:0]                big_den,
    input  logic [NUM_W-1:0]               big_num,
    input  logic [FRAC_W:0]                small_den,
    input  logic [NUM_W-1:0]               small_num,
    input  logic                           den_round,
    input  logic                           num_round,
    output logic [EXP_W+FRAC_W+NUM_W-1:0]  sum
);

    localparam int D_W = FRAC_W + 1;

    // ---------------------------------------------------------------------------
    // Sums with and without the halving increment
    // ---------------------------------------------------------------------------
    // A denominator carry halves both values with round half up. The +1 sums
    // are formed beside the plain ones, so the carry only selects.
    logic [D_W:0]     den_total;
    logic [D_W:0]     den_total_up;
    logic [NUM_W:0]   num_total;
    logic [NUM_W:0]   num_total_up;
    logic             carry;

    assign den_total    = {1'b0, big_den} + {1'b0, small_den} + {{D_W{1'b0}}, den_round};
    assign den_total_up = {1'b0, big_den} + {1'b0, small_den} + {{D_W{1'b0}}, den_round} + {{D_W{1'b0}}, 1'b1};
    assign num_total    = {1'b0, big_num} + {1'b0, small_num} + {{NUM_W{1'b0}}, num_round};
    assign num_total_up = {1'b0, big_num} + {1'b0, small_num} + {{NUM_W{1'b0}}, num_round} + {{NUM_W{1'b0}}, 1'b1};
    assign carry        = den_total[D_W];

    // ---------------------------------------------------------------------------
    // Result
    // ---------------------------------------------------------------------------
    logic [D_W-1:0]   den_result;
    logic [NUM_W-1:0] num_result;
    logic [EXP_W-1:0] exp_result;

    // Without a denominator carry the numerator can pass the field, since N and
    // D are rounded apart and N / D drifts above 127 / 64. It saturates there.
    assign den_result = carry ? den_total_up[D_W:1] : den_total[D_W-1:0];
    assign num_result = carry           ? num_total_up[NUM_W:1] :
                        num_total[NUM_W] ? {NUM_W{1'b1}}         : num_total[NUM_W-1:0];
    assign exp_result = big_exp + {{(EXP_W-1){1'b0}}, carry};

    assign sum = {exp_result, den_result[FRAC_W-1:0], num_result};

endmodule
