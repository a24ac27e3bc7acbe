module prstx_sync2 (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // the only flops with an asynchronous clear; they map to the kit's non-scan
  // DFFASRHQNx1 and stay off the scan chains
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      first_stage <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
