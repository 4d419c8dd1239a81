// Valid/ready register slice with a skid register, one beat per cycle and a registered ready.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             output_free;

  assign accept = in_valid & in_ready;
  assign output_free = out_ready | ~out_valid;

  // CONTROL
  // in_ready is kept equal to ~skid_valid outside reset, so it is a register output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (output_free) begin
      out_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (accept) begin
      skid_valid <= 1'b1;
      in_ready <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (accept) begin
        out_data <= in_data;
      end
    end
    if (accept && !output_free) begin
      skid_data <= in_data;
    end
  end

endmodule
