// Regional release register of the core reset.
module vxu_reset_stage (
  input  logic clk,
  input  logic rst_n,              // reset pin
  input  logic test_mode,
  input  logic release_n,          // from the core reset synchronizer
  output logic region_rst_n
);

  logic released_n;

  // Flat synthesis merges the regions' equal registers into one, so each copy is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_n <= 1'b0;
    end else begin
      released_n <= release_n;
    end
  end

  // Scan shift would toggle the release registers, so test mode takes the reset straight from the pin.
  assign region_rst_n = test_mode ? rst_n : released_n;

endmodule
