module smr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] pin_sampled;

  always_ff @(posedge clk) begin
    pin_sampled <= {pin_sampled[0], rst_n_pin};
  end

  // scan controls the reset directly in test mode
  assign rst = test_mode ? ~rst_n_pin : ~pin_sampled[1];

endmodule
