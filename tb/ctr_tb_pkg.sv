// Testbench constants and ring frame functions
package ctr_tb_pkg;

  // Ring frame operations
  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // Response hop flags
  localparam int HOP_REFUSED = 5;
  localparam int HOP_CORE_RESET = 4;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_FREQ_INIT = 8'h02;
  localparam logic [7:0] REG_STEP_INIT = 8'h03;
  localparam logic [7:0] REG_SYMBOL_INIT = 8'h04;
  localparam logic [7:0] REG_TIMING_GAINS = 8'h05;
  localparam logic [7:0] REG_CARRIER_GAINS = 8'h06;
  localparam logic [7:0] REG_COARSE_THRESHOLD = 8'h07;
  localparam logic [7:0] REG_TRACK_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_LOSS_LIMIT = 8'h09;
  localparam logic [7:0] REG_APPLY = 8'h0F;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_PEAK_POWER = 8'h11;
  localparam logic [7:0] REG_PEAK_POSITION = 8'h12;
  localparam logic [7:0] REG_TIMING_ERROR = 8'h13;
  localparam logic [7:0] REG_FREQ_WORD = 8'h14;
  localparam logic [7:0] REG_STEP_PHASE = 8'h15;
  localparam logic [7:0] REG_COARSE_RESULT = 8'h16;
  localparam logic [7:0] REG_ERRORS = 8'h17;

  localparam logic [31:0] ID_VALUE = 32'h4354_5202;

  // STATUS fields
  localparam int STATUS_CONFIGURED = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_APPLY_BUSY = 4;
  localparam int STATUS_ESTIMATED = 5;
  localparam int STATUS_CHECK_FRAME = 6;

  // Vector event kinds
  localparam logic [7:0] EV_WRITE_ADDR = 8'h01;
  localparam logic [7:0] EV_WRITE_DATA = 8'h02;
  localparam logic [7:0] EV_APPLY = 8'h03;
  localparam logic [7:0] EV_CORE_RESET = 8'h04;
  localparam logic [7:0] EV_RING_RESET = 8'h05;
  localparam logic [7:0] EV_IDLE = 8'h06;
  localparam logic [7:0] EV_PACING = 8'h07;
  localparam logic [7:0] EV_MARK = 8'h08;

  function automatic logic [47:0] ring_frame(logic [1:0] op, logic [5:0] hop, logic [7:0] addr,
                                             logic [31:0] data);
    return {op, hop, addr, data};
  endfunction

  function automatic bit is_config(logic [7:0] addr);
    return addr >= REG_CONTROL && addr <= REG_LOSS_LIMIT;
  endfunction

  function automatic bit is_status(logic [7:0] addr);
    return addr >= REG_STATUS && addr <= REG_ERRORS;
  endfunction

  function automatic bit is_mapped(logic [7:0] addr);
    return addr == REG_ID || is_config(addr) || addr == REG_APPLY || is_status(addr);
  endfunction

  // Refusal that follows from the address and operation alone
  function automatic bit refused_by_map(logic [1:0] op, logic [7:0] addr);
    if (!is_mapped(addr)) begin
      return 1'b1;
    end
    if (op == OP_WRITE) begin
      return !(is_config(addr) || addr == REG_APPLY);
    end
    return addr == REG_APPLY;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] addr);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_STEP_INIT: return 32'h0000_8000;
      REG_TIMING_GAINS: return 32'h0000_031F;
      REG_CARRIER_GAINS: return 32'h0000_2010;
      REG_COARSE_THRESHOLD: return 32'h0040_0000;
      REG_TRACK_THRESHOLD: return 32'h0040_0000;
      REG_LOSS_LIMIT: return 32'h0000_0004;
      default: return 32'h0;
    endcase
  endfunction

  // Bits that the register map defines
  // Reads compare only these, because the map leaves the other bits of a
  // configuration register unspecified.
  function automatic logic [31:0] field_mask(logic [7:0] addr);
    case (addr)
      REG_CONTROL: return 32'h0000_001F;
      REG_SYMBOL_INIT: return 32'h0000_1FFF;
      REG_TIMING_GAINS: return 32'h0000_FFFF;
      REG_CARRIER_GAINS: return 32'h0000_FFFF;
      REG_LOSS_LIMIT: return 32'h0000_000F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] control_word(logic [1:0] pn_mode, logic [1:0] start_state, bit restart);
    return {27'd0, restart, start_state, pn_mode};
  endfunction

endpackage
