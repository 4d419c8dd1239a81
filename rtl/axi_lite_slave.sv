// AXI4-Lite target that passes one write and one read at a time to the register file.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // register file, requests held until done
  output logic        write_request,
  output logic [15:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [15:2] read_address,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data,

  output logic        busy
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // WRITE CHANNELS
  logic address_held;
  logic data_held;

  // Ready is high whenever the channel is free and the domain is out of reset,
  // so it is already high in the first cycle after reset.
  assign axi_awready = rst_n & ~address_held & ~axi_bvalid;
  assign axi_wready = rst_n & ~data_held & ~axi_bvalid;
  assign write_request = address_held & data_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      if (axi_awvalid && axi_awready)
        address_held <= 1'b1;
      if (axi_wvalid && axi_wready)
        data_held <= 1'b1;
      if (write_done) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= write_error ? SLVERR : OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready)
      write_address <= axi_awaddr[15:2];
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // READ CHANNELS
  logic read_held;

  assign axi_arready = rst_n & ~read_held & ~axi_rvalid;
  assign read_request = read_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      if (axi_arvalid && axi_arready)
        read_held <= 1'b1;
      if (read_done) begin
        read_held <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= read_error ? SLVERR : OKAY;
        axi_rdata <= read_error ? '0 : read_data;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready)
      read_address <= axi_araddr[15:2];
  end

  assign busy = axi_awvalid | axi_wvalid | axi_arvalid | address_held | data_held | read_held
                | axi_bvalid | axi_rvalid;

endmodule
