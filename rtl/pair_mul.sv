// ==============================================================================
// pair_mul.sv                  Sum pair times unsigned scale
// ==============================================================================

module pair_mul #(
    parameter int EXP_W   = 8,
    parameter int FRAC_W  = 11,
    parameter int NUM_W   = 13,
    parameter int SCALE_W = 8,
    parameter int SHIFT   = 8
) (
    input  logic                           clk,
    input  logic [EXP_W+FRAC_W+NUM_W-1:0]  pair,
    input  logic [SCALE_W-1:0]             scale,
    output logic [EXP_W+FRAC_W+NUM_W-1:0]  product
);

    localparam int D_W   = FRAC_W + 1;
    localparam int DP_W  = D_W + SCALE_W;
    localparam int NP_W  = NUM_W + SCALE_W;
    localparam int T_W   = $clog2(SCALE_W + 2);
    localparam int E_W   = EXP_W + 2;
    localparam int LOW_W = 9;

    // ---------------------------------------------------------------------------
    // Products
    // ---------------------------------------------------------------------------
    logic [EXP_W-1:0] in_exp;
    logic [D_W-1:0]   in_den;
    logic [NUM_W-1:0] in_num;

    assign in_exp = pair[EXP_W+FRAC_W+NUM_W-1 -: EXP_W];
    assign in_den = {1'b1, pair[FRAC_W+NUM_W-1 -: FRAC_W]};
    assign in_num = pair[NUM_W-1:0];

    logic             prod_zero;
    logic [EXP_W-1:0] prod_exp;
    logic [DP_W-1:0]  prod_den;
    logic [NP_W-1:0]  prod_num;

    generate
        if (SCALE_W > LOW_W) begin : g_split_product
            // Wide scales multiply in two halves over two cycles to keep each
            // stage within one clock at the slow corner.
            logic             part_zero;
            logic [EXP_W-1:0] part_exp;
            logic [D_W+LOW_W-1:0]           den_low;
            logic [D_W+SCALE_W-LOW_W-1:0]   den_high;
            logic [NUM_W+LOW_W-1:0]         num_low;
            logic [NUM_W+SCALE_W-LOW_W-1:0] num_high;

            always_ff @(posedge clk) begin
                part_zero <= (in_exp == '0) | (scale == '0);
                part_exp  <= in_exp;
                den_low   <= in_den * scale[LOW_W-1:0];
                den_high  <= in_den * scale[SCALE_W-1:LOW_W];
                num_low   <= in_num * scale[LOW_W-1:0];
                num_high  <= in_num * scale[SCALE_W-1:LOW_W];
            end

            always_ff @(posedge clk) begin
                prod_zero <= part_zero;
                prod_exp  <= part_exp;
                prod_den  <= DP_W'(den_low) + (DP_W'(den_high) << LOW_W);
                prod_num  <= NP_W'(num_low) + (NP_W'(num_high) << LOW_W);
            end
        end else begin : g_single_product
            always_ff @(posedge clk) begin
                prod_zero <= (in_exp == '0) | (scale == '0);
                prod_exp  <= in_exp;
                prod_den  <= in_den * scale;
                prod_num  <= in_num * scale;
            end
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Normalize
    // ---------------------------------------------------------------------------
    // The shift t puts the leading one of the denominator product at bit FRAC_W.
    logic [T_W-1:0]   shift;

    always_comb begin
        shift = '0;
        for (int i = 1; i <= SCALE_W; i++) begin
            if (prod_den[FRAC_W+i]) begin
                shift = T_W'(i);
            end
        end
    end

    // Keep one bit below the result for round half up.
    logic [D_W:0]     den_shifted;
    logic [NP_W:0]    num_shifted;

    assign den_shifted = (D_W+1)'(({prod_den, 1'b0}) >> shift);
    assign num_shifted = ({prod_num, 1'b0}) >> shift;

    logic             norm_zero;
    logic [EXP_W-1:0] norm_exp;
    logic [T_W-1:0]   norm_shift;
    logic [D_W:0]     norm_den;
    logic [NP_W:0]    norm_num;

    generate
        if (SCALE_W > LOW_W) begin : g_norm_register
            always_ff @(posedge clk) begin
                norm_zero  <= prod_zero;
                norm_exp   <= prod_exp;
                norm_shift <= shift;
                norm_den   <= den_shifted;
                norm_num   <= num_shifted;
            end
        end else begin : g_norm_direct
            assign norm_zero  = prod_zero;
            assign norm_exp   = prod_exp;
            assign norm_shift = shift;
            assign norm_den   = den_shifted;
            assign norm_num   = num_shifted;
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Round, exponent, underflow
    // ---------------------------------------------------------------------------
    // Rounding can carry the denominator to 2**(FRAC_W+1), in which case both
    // values are halved again and the exponent grows by one.
    logic [D_W:0]          den_rounded;
    logic [NP_W:0]         num_rounded;
    logic                  carry;
    logic [D_W-1:0]        den_result;
    logic [NP_W:0]         num_result;
    logic signed [E_W-1:0] exp_result;
    logic                  underflow;
    logic                  num_overflow;

    assign den_rounded = {1'b0, norm_den[D_W:1]} + {{D_W{1'b0}}, norm_den[0]};
    assign num_rounded = {1'b0, norm_num[NP_W:1]} + {{NP_W{1'b0}}, norm_num[0]};
    assign carry       = den_rounded[D_W];
    assign den_result  = carry ? {1'b1, {(D_W-1){1'b0}}} : den_rounded[D_W-1:0];
    assign num_result  = carry ? (num_rounded + 1'b1) >> 1 : num_rounded;
    assign num_overflow = num_result[NP_W:NUM_W] != '0;
    assign exp_result  = E_W'(norm_exp) + E_W'(norm_shift) + E_W'(carry) - E_W'(SHIFT);
    assign underflow   = norm_zero | (exp_result <= 0);

    always_ff @(posedge clk) begin
        if (underflow) begin
            product <= '0;
        end else begin
            product <= {exp_result[EXP_W-1:0], den_result[FRAC_W-1:0],
                        num_overflow ? {NUM_W{1'b1}} : num_result[NUM_W-1:0]};
        end
    end

endmodule
