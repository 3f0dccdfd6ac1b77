// ==============================================================================
// sync_bit.sv                  Two-flop level synchronizer
// ==============================================================================

module sync_bit #(
  parameter bit RESET = 1'b1
) (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic d,
  output logic q
);

  logic meta;

  generate
    if (RESET) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          meta <= 1'b0;
          q    <= 1'b0;
        end else begin
          meta <= d;
          q    <= meta;
        end
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
      end
    end
  endgenerate

endmodule
