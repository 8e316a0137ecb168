// Shared sizes and encodings of the save and restore engine.
package qsr_pkg;

  // SIZES
  parameter int SHADOW_DEPTH = 16;          // doorbell shadow entries in each slice, 16 to 48
  parameter int SLICES = 4;
  parameter int FUNCTIONS = 64;
  parameter int LOCAL_QUEUES = 256;
  parameter int COUNT_LIMIT = 48;           // WRITE_ISSUE refused at or above this count
  parameter int DELIVER_LIMIT = 32;         // doorbells and replays wait at or above this count
  parameter int RECORDS_PER_BEAT = 12;

  // CONTEXT PORT OPERATIONS
  typedef enum logic [2:0] {
    OP_READ_CONTEXT = 3'd0,
    OP_WRITE_CONTEXT = 3'd1,
    OP_WRITE_RETIRE = 3'd2,
    OP_WRITE_ISSUE = 3'd3,
    OP_READ_HANDLE = 3'd4
  } ctx_op_t;

  // RESPONSE STATUS
  typedef enum logic [1:0] {
    STATUS_OK = 2'd0,
    STATUS_STOPPED = 2'd1,
    STATUS_BUSY = 2'd2,
    STATUS_ERROR = 2'd3
  } ctx_status_t;

  // QUEUE RUN STATE
  typedef enum logic [1:0] {
    RUN_STATE_RUN = 2'd0,
    RUN_STATE_STOPPING = 2'd1,
    RUN_STATE_STOPPED = 2'd2
  } run_state_t;

  // RECORD KIND
  parameter logic KIND_DOORBELL = 1'b0;
  parameter logic KIND_COMPLETION = 1'b1;

  // SLICE COMMANDS
  typedef enum logic [2:0] {
    SEQ_STOP = 3'd0,
    SEQ_RESUME = 3'd1,
    SEQ_SAVE = 3'd2,
    SEQ_RESTORE = 3'd3,
    SEQ_DISCARD = 3'd4,
    SEQ_RESERVE = 3'd5,
    SEQ_RELEASE = 3'd6,
    SEQ_CHECK = 3'd7
  } seq_op_t;

  // SOFTWARE COMMANDS
  parameter logic [3:0] CMD_STOP = 4'd1;
  parameter logic [3:0] CMD_SAVE = 4'd2;
  parameter logic [3:0] CMD_DISCARD = 4'd3;
  parameter logic [3:0] CMD_RESUME = 4'd4;
  parameter logic [3:0] CMD_RESTORE = 4'd5;
  parameter logic [3:0] CMD_DEVICE_SAVE = 4'd9;
  parameter logic [3:0] CMD_DEVICE_RESTORE = 4'd12;

  // COMMAND ERRORS
  parameter logic [3:0] ERROR_NONE = 4'd0;
  parameter logic [3:0] ERROR_BAD_STATE = 4'd1;
  parameter logic [3:0] ERROR_CRC = 4'd2;
  parameter logic [3:0] ERROR_AXI = 4'd3;
  parameter logic [3:0] ERROR_HEADER = 4'd4;
  parameter logic [3:0] ERROR_NO_ROOM = 4'd5;
  parameter logic [3:0] ERROR_RECORD_AFTER_SAVE = 4'd6;

  // FUNCTION STATE
  typedef enum logic [1:0] {
    FUNCTION_IDLE = 2'd0,
    FUNCTION_STOPPING = 2'd1,
    FUNCTION_STOPPED = 2'd2,
    FUNCTION_SAVED = 2'd3
  } function_state_t;

  // IMAGE
  parameter logic [31:0] IMAGE_MAGIC = 32'h5153_5249;
  parameter logic [3:0] IMAGE_KIND_FUNCTION = 4'd1;
  parameter logic [3:0] IMAGE_KIND_DEVICE = 4'd2;
  parameter int SLICE_BODY_BEATS = 100;     // 64 context, 32 handle and 4 state beats
  parameter int MSIX_BEATS = 64;

  // REGISTERS
  parameter logic [31:0] ID_VALUE = 32'h5153_5201;

endpackage
