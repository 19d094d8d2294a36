// Register ring node 0x12 with the lambda, lane enable and status registers.
module ifs_ring_node #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,
  input  logic             in_valid,
  input  logic [15:0]      in_data,
  output logic             out_valid,
  output logic [15:0]      out_data,
  output logic [15:0]      lambda,
  output logic [LANES-1:0] lane_enable,
  output logic             config_written,
  input  logic             status_load,
  input  logic [15:0]      status_pass_count,
  input  logic             status_wedge3
);

  localparam logic [6:0] NODE = 7'h12;
  localparam logic [7:0] ADDRESS_LAMBDA = 8'h00;
  localparam logic [7:0] ADDRESS_LANE_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_PASS_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h03;

  // PACKET STATE
  logic       data_expected;    // the next word is the data word of a packet
  logic       command_write;
  logic       command_match;
  logic [7:0] command_address;

  always_ff @(posedge clk) begin
    if (reset)
      data_expected <= 1'b0;
    else if (in_valid)
      data_expected <= ~data_expected;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_write <= 1'b0;
      command_match <= 1'b0;
      command_address <= '0;
    end else if (in_valid && !data_expected) begin
      command_write <= in_data[15];
      command_match <= in_data[14:8] == NODE;
      command_address <= in_data[7:0];
    end
  end

  // REGISTERS
  logic        access;
  logic        write_lambda;
  logic        write_lane_enable;
  logic [15:0] pass_count;
  logic        wedge3;
  logic [15:0] register_value;

  assign access = in_valid && data_expected && command_match;
  assign write_lambda = access && command_write && command_address == ADDRESS_LAMBDA;
  assign write_lane_enable = access && command_write && command_address == ADDRESS_LANE_ENABLE;
  assign config_written = write_lambda | write_lane_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      lambda <= 16'h0040;
      lane_enable <= '1;
    end else begin
      if (write_lambda)
        lambda <= in_data;
      if (write_lane_enable)
        lane_enable <= in_data[LANES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_count <= '0;
      wedge3 <= 1'b0;
    end else if (status_load) begin
      pass_count <= status_pass_count;
      wedge3 <= status_wedge3;
    end
  end

  // The data word carries the value that the register holds after the write.
  always_comb begin
    case (command_address)
      ADDRESS_LAMBDA:
        register_value = command_write ? in_data : lambda;
      ADDRESS_LANE_ENABLE:
        register_value = 16'(command_write ? in_data[LANES-1:0] : lane_enable);
      ADDRESS_PASS_COUNT:
        register_value = pass_count;
      ADDRESS_FLAGS:
        register_value = {15'b0, wedge3};
      default:
        register_value = '0;
    endcase
  end

  // FORWARDING
  always_ff @(posedge clk) begin
    if (reset || reset_early)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_data <= '0;
    else if (in_valid)
      out_data <= access ? register_value : in_data;
  end

endmodule
