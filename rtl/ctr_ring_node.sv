// Register ring node
module ctr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        access_refused,
  input  logic        core_in_reset
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  logic [1:0]  in_op;
  logic [5:0]  in_hop;
  logic        is_request;
  logic [31:0] response_data;
  logic [5:0]  response_flags;
  logic [47:0] next_data;

  // Split the incoming frame
  assign in_op = ring_in_data[47:46];
  assign in_hop = ring_in_data[45:40];
  assign access_address = ring_in_data[39:32];
  assign access_data = ring_in_data[31:0];

  // Take a request whose hop count has run out
  assign is_request = (in_op == OP_WRITE) || (in_op == OP_READ);
  assign access_valid = ring_in_valid && is_request && (in_hop == 6'd0);
  assign access_write = (in_op == OP_WRITE);

  // Answer in place
  // A refused read gets zero from the register file, and a write echoes its data.
  assign response_data = access_write ? access_data : read_data;
  assign response_flags = {access_refused, core_in_reset, 4'd0};

  // Choose the outgoing frame
  always_comb begin
    if (!ring_in_valid) begin
      next_data = '0;
    end else if (access_valid) begin
      next_data = {OP_RESPONSE, response_flags, access_address, response_data};
    end else if (is_request) begin
      next_data = {in_op, in_hop - 6'd1, access_address, access_data};
    end else begin
      next_data = ring_in_data;
    end
  end

  // Register the port outputs on the ungated ring clock
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= next_data;
    end
  end

endmodule
