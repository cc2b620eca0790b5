// Reset bridge that synchronises both edges of an asynchronous reset.
module tme_reset_bridge (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst,
  output logic ports_open    // gates the domain's handshake outputs
);

  logic first_stage;         // may go metastable
  logic second_stage;
  logic ports_first_stage;   // may go metastable
  logic ports_second_stage;

  // The flops have no reset, so assertion is also taken on a clock edge and
  // reaches the domain's logic and handshake outputs aligned to the clock.
  always_ff @(posedge clk) begin
    first_stage <= !reset_n;
    second_stage <= first_stage;
  end

  // The handshake outputs take a chain of their own, so that its end can stand
  // by the pins rather than at the end of the reset's fan-out tree. It carries
  // the reset inverted, so that synthesis cannot merge the two chains.
  always_ff @(posedge clk) begin
    ports_first_stage <= reset_n;
    ports_second_stage <= ports_first_stage;
  end

  assign rst = scan_mode ? !reset_n : second_stage;
  assign ports_open = scan_mode ? reset_n : ports_second_stage;

endmodule
