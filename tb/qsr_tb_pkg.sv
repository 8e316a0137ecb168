// Encodings, limits and the beat CRC of the save and restore engine, as the bench sees them.
package qsr_tb_pkg;

  // CONTEXT OPERATIONS
  localparam int OP_READ_CONTEXT = 0;
  localparam int OP_WRITE_CONTEXT = 1;
  localparam int OP_WRITE_RETIRE = 2;
  localparam int OP_WRITE_ISSUE = 3;
  localparam int OP_READ_HANDLE = 4;

  // RESPONSE STATUS
  localparam int STATUS_OK = 0;
  localparam int STATUS_STOPPED = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_ERROR = 3;

  // Two outcomes the bench accepts while a run state is changing
  localparam int STATUS_OK_OR_STOPPED = 4;
  localparam int STATUS_STOPPED_OR_ERROR = 5;

  // QUEUE RUN STATES
  localparam int RUN = 0;
  localparam int STOPPING = 1;
  localparam int STOPPED = 2;

  // FUNCTION STATES
  localparam int FUNCTION_IDLE = 0;
  localparam int FUNCTION_STOPPING = 1;
  localparam int FUNCTION_STOPPED = 2;
  localparam int FUNCTION_SAVED = 3;

  // COMMANDS
  localparam int CMD_STOP = 1;
  localparam int CMD_SAVE = 2;
  localparam int CMD_DISCARD = 3;
  localparam int CMD_RESUME = 4;
  localparam int CMD_RESTORE = 5;
  localparam int CMD_DEVICE_SAVE = 9;
  localparam int CMD_DEVICE_RESTORE = 12;

  // COMMAND ERRORS
  localparam int ERROR_NONE = 0;
  localparam int ERROR_BAD_STATE = 1;
  localparam int ERROR_CRC = 2;
  localparam int ERROR_AXI = 3;
  localparam int ERROR_HEADER = 4;
  localparam int ERROR_NO_ROOM = 5;
  localparam int ERROR_RECORD_AFTER_SAVE = 6;
  localparam int ERROR_ANY = -1;

  // REGISTERS
  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h004;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h008;
  localparam logic [15:0] ADDRESS_CMD = 16'h010;
  localparam logic [15:0] ADDRESS_STATUS = 16'h014;
  localparam logic [15:0] ADDRESS_IMAGE_ADDR_LO = 16'h018;
  localparam logic [15:0] ADDRESS_IMAGE_ADDR_HI = 16'h01C;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h020;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] ADDRESS_PROTOCOL_ERRORS = 16'h028;
  localparam logic [15:0] ADDRESS_IMAGE_BEATS = 16'h02C;
  localparam logic [15:0] ADDRESS_FUNCTION_STATE = 16'h040;
  localparam logic [15:0] ADDRESS_MSIX_INDEX = 16'h080;
  localparam logic [15:0] ADDRESS_MSIX_DATA = 16'h084;

  localparam logic [31:0] ID_VALUE = 32'h5153_5201;

  // IMAGE
  localparam logic [31:0] IMAGE_MAGIC = 32'h5153_5249;
  localparam int IMAGE_KIND_FUNCTION = 1;
  localparam int IMAGE_KIND_DEVICE = 2;
  localparam int RECORDS_PER_BEAT = 12;
  localparam int FUNCTION_FIXED_BEATS = 10;
  localparam int DEVICE_FIXED_BEATS = 465;
  localparam int SLICE_BODY_BEATS = 100;
  localparam int MSIX_BEATS = 64;
  localparam logic [31:0] ZERO_BEAT_CRC = 32'h03C8_EB67;

  // READY PATTERNS OF THE BENCH'S OWN READY OUTPUTS
  localparam int READY_PERCENT = 0;     // high in each cycle with the channel's percentage
  localparam int READY_TOGGLE = 1;      // inverted every cycle
  localparam int READY_RUNS = 2;        // each level held for one to three cycles at random

  // LIMITS
  localparam int LATENCY = 5;
  localparam int COUNT_LIMIT = 48;
  localparam int DELIVER_LIMIT = 32;

  // CRC-32C
  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] value);
    /*verilator no_inline_task*/
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F6_3B78) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32c_beat(logic [511:0] beat);

    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      crc = crc32c_byte(crc, beat[8 * byte_index +: 8]);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32c_text(string text);

    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc32c_byte(crc, text[index]);
    end
    return ~crc;
  endfunction

  function automatic int record_beats(int records);

    /*verilator no_inline_task*/
    return (records + RECORDS_PER_BEAT - 1) / RECORDS_PER_BEAT;
  endfunction

endpackage
