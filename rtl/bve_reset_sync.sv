// Reset synchroniser and port clear of one clock domain

module bve_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_en,
  output logic reset_n,
  output logic port_clear
);

  logic first_stage;
  logic running;
  logic second_stage;

  // Sample the pin, and give it half a cycle to settle. No stage has a reset, so the
  // pin acts only through clock edges.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
  end

  always_ff @(negedge clk) begin
    running <= first_stage;
  end

  always_ff @(posedge clk) begin
    second_stage <= running;
  end

  // The port clear acts at the second edge after the pin falls, which is the last edge
  // at which a port can transfer, and the domain enters reset just after that edge.
  // After the pin rises, the domain leaves reset at the second edge and the clear ends
  // there too, so a port can transfer again from the third edge.
  assign port_clear = ~(running & second_stage);

  // Pass the raw pin while shifting, so that the chains are not held in reset
  assign reset_n = scan_en ? reset_in_n : second_stage;

endmodule
