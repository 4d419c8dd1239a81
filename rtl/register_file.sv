// Register map of the block, configuration buses to the partitions and readout of the X-port counters.
module register_file #(
  parameter int STREAMS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             core_half_next,

  // requests from the AXI4-Lite target
  input  logic             write_request,
  input  logic [15:2]      write_address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             write_done,
  output logic             write_error,
  input  logic             read_request,
  input  logic [15:2]      read_address,
  output logic             read_done,
  output logic             read_error,
  output logic [31:0]      read_data,

  // configuration buses, indexed by partition
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][5:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,

  // X-port counters on clk_core
  input  logic [3:0][31:0] xport_discarded,
  input  logic [3:0][31:0] xport_frame,

  output logic             busy
);

  localparam int B = 64 / STREAMS;
  localparam int F = 2 * B;
  localparam logic [31:0] ID_VALUE = 32'h5443_0001;
  localparam logic [31:0] SIZES_VALUE = {8'd0, 8'(F), 8'(B), 8'(STREAMS)};
  localparam logic [5:0] START_LO_WORD = 6'd52;   // partition words that take the start time
  localparam logic [5:0] START_HI_WORD = 6'd53;
  localparam int PARTITION_READ_WAIT = 6;          // clk_half cycles before a silent partition reads 0

  // ADDRESS DECODE
  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_SIZES,
    TARGET_START_LO,
    TARGET_START_HI,
    TARGET_XPORT,
    TARGET_PARTITION
  } target_t;

  // Address bits 1:0 are ignored, so the decode takes the word address.
  function automatic target_t decode(input logic [15:2] address);
    logic [7:0] word;
    word = address[9:2];
    if (address == 14'h0000)
      return TARGET_ID;
    if (address == 14'h0001)
      return TARGET_SIZES;
    if (address == 14'h0004)
      return TARGET_START_LO;
    if (address == 14'h0005)
      return TARGET_START_HI;
    if (address[15:6] == 10'h004 && address[3:2] != 2'd3)
      return TARGET_XPORT;
    if (address[15:12] == 4'h1 && (word < 8'd40 || (word >= 8'd48 && word <= 8'd51)))
      return TARGET_PARTITION;
    return TARGET_NONE;
  endfunction

  target_t    write_target;
  target_t    read_target;
  logic [1:0] write_port;
  logic [1:0] read_port;

  assign write_target = decode(write_address[15:2]);
  assign read_target = decode(read_address[15:2]);
  assign write_port = write_address[11:10];
  assign read_port = read_address[11:10];

  // PARTITION WAKE-UP
  // The partitions register their reset once more, so accesses wait two cycles
  // after reset before they go out on the configuration buses.
  logic awake_first;
  logic awake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_first <= 1'b0;
      awake <= 1'b0;
    end else begin
      awake_first <= 1'b1;
      awake <= awake_first;
    end
  end

  // WRITES
  logic [31:0] start_low;
  logic [15:0] start_high;
  logic [31:0] start_low_merged;
  logic [15:0] start_high_merged;
  logic        write_now;
  logic [3:0]  write_buses;

  always_comb begin
    for (int i = 0; i < 4; i++)
      start_low_merged[8 * i +: 8] = write_strobe[i] ? write_data[8 * i +: 8] : start_low[8 * i +: 8];
    for (int i = 0; i < 2; i++)
      start_high_merged[8 * i +: 8] = write_strobe[i] ? write_data[8 * i +: 8] : start_high[8 * i +: 8];
  end

  // Only byte 0 of a partition register is stored, and counters take no write.
  // Bytes that the strobes leave out go to the partition as zero, because the
  // partition limits the whole written value to B.
  logic [31:0] write_data_enabled;

  always_comb begin
    for (int i = 0; i < 4; i++)
      write_data_enabled[8 * i +: 8] = write_strobe[i] ? write_data[8 * i +: 8] : 8'd0;
  end

  assign write_now = write_request & awake & ~write_done;

  always_comb begin
    write_buses = 4'b0000;
    if (write_now) begin
      if (write_target == TARGET_START_LO || write_target == TARGET_START_HI)
        write_buses = 4'b1111;
      else if (write_target == TARGET_PARTITION && write_address[9:2] < 8'd40 && write_strobe[0])
        write_buses = 4'b0001 << write_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_low <= '0;
      start_high <= '0;
      write_done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_done <= write_now;
      write_error <= write_target == TARGET_NONE;
      if (write_now && write_target == TARGET_START_LO)
        start_low <= start_low_merged;
      if (write_now && write_target == TARGET_START_HI)
        start_high <= start_high_merged;
    end
  end

  // READS
  logic        read_active;
  logic [2:0]  read_wait;
  target_t     read_kind;
  logic [1:0]  read_bus;
  logic        read_start;
  logic [3:0]  xport_select;
  logic [31:0] xport_value;
  logic [31:0] local_value;

  // A read waits for a write performed in the same cycle on its partition,
  // so the write goes first.
  assign read_start = read_request & awake & ~read_active & ~read_done
                      & ~(read_target == TARGET_PARTITION && write_buses[read_port]);

  always_comb begin
    case (read_kind)
      TARGET_ID:       local_value = ID_VALUE;
      TARGET_SIZES:    local_value = SIZES_VALUE;
      TARGET_START_LO: local_value = start_low;
      TARGET_START_HI: local_value = {16'd0, start_high};
      default:         local_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_wait <= '0;
      read_kind <= TARGET_NONE;
      read_bus <= '0;
      read_done <= 1'b0;
      read_error <= 1'b0;
      read_data <= '0;
      xport_select <= '0;
    end else begin
      read_done <= 1'b0;
      if (read_start) begin
        read_active <= 1'b1;
        read_wait <= '0;
        read_kind <= read_target;
        read_bus <= read_port;
        read_error <= read_target == TARGET_NONE;
        xport_select <= read_address[5:2];
      end else if (read_active) begin
        read_wait <= read_wait + 3'd1;
        case (read_kind)
          TARGET_XPORT: begin
            if (read_wait == 3'd2) begin
              read_active <= 1'b0;
              read_done <= 1'b1;
              read_data <= xport_value;
            end
          end
          TARGET_PARTITION: begin
            if (cfg_rvalid[read_bus] || read_wait == 3'(PARTITION_READ_WAIT - 1)) begin
              read_active <= 1'b0;
              read_done <= 1'b1;
              read_data <= cfg_rvalid[read_bus] ? cfg_rdata[read_bus] : '0;
            end
          end
          default: begin
            read_active <= 1'b0;
            read_done <= 1'b1;
            read_data <= local_value;
          end
        endcase
      end
    end
  end

  // CONFIGURATION BUSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_valid[p] <= write_buses[p] | (read_start && read_target == TARGET_PARTITION && read_port == 2'(p));
        cfg_write[p] <= write_buses[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (write_buses[p]) begin
        case (write_target)
          TARGET_START_LO: begin
            cfg_addr[p] <= START_LO_WORD;
            cfg_wdata[p] <= start_low_merged;
          end
          TARGET_START_HI: begin
            cfg_addr[p] <= START_HI_WORD;
            cfg_wdata[p] <= {16'd0, start_high_merged};
          end
          default: begin
            cfg_addr[p] <= write_address[7:2];
            cfg_wdata[p] <= write_data_enabled;
          end
        endcase
      end else if (read_start && read_port == 2'(p)) begin
        cfg_addr[p] <= read_address[7:2];
      end
    end
  end

  // X-PORT COUNTER READOUT
  // The select crosses to clk_core, picks a counter there and the value comes
  // back, each step flop to flop, in time for the third clk_half edge. The value
  // changes only between clk_half edges, as every register that clk_half reads.
  logic [3:0]  select_core;
  logic [31:0] value_core;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      select_core <= '0;
      value_core <= '0;
    end else begin
      select_core <= xport_select;
      if (!core_half_next) begin
        case (select_core[1:0])
          2'd0:    value_core <= xport_discarded[select_core[3:2]];
          2'd2:    value_core <= xport_frame[select_core[3:2]];
          default: value_core <= '0;   // XPORT_ABANDONED, since a half is only taken by a word that is written
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    xport_value <= value_core;
  end

  assign busy = write_request | read_request | read_active | write_done | read_done | |cfg_valid;

endmodule
