// Register file, core clock side

module ivfs_register_file (
  input  logic        clk,
  input  logic        reset_n,

  // held request from the register clock side
  input  logic        request,
  input  logic        request_write,
  input  logic [12:0] request_address,
  input  logic [25:0] request_data,
  output logic        done,
  output logic [31:0] read_data,

  // directory
  output logic        directory_request,
  output logic        directory_write,
  output logic [11:0] directory_list,
  output logic [38:0] directory_write_data,
  input  logic        directory_done,
  input  logic [38:0] directory_read_data,

  // status
  input  logic        set_open,
  input  logic        fill_waiting,
  input  logic        scanning,
  input  logic        draining,
  input  logic        initialising,
  input  logic [31:0] batch_count,
  input  logic [31:0] scan_cycles,

  // sticky errors
  input  logic        probe_discard,
  input  logic        probe_first,
  input  logic        fill_discard,
  input  logic        fill_count,
  input  logic        stray_return
);

  localparam logic [31:0] ID_VALUE = 32'h4956_0000 + 32'(ivfs_pkg::LANES);

  localparam logic [12:0] ADDRESS_ID = 13'h1000;
  localparam logic [12:0] ADDRESS_STATUS = 13'h1001;
  localparam logic [12:0] ADDRESS_ERROR = 13'h1002;
  localparam logic [12:0] ADDRESS_DIR_BASE = 13'h1003;
  localparam logic [12:0] ADDRESS_BATCH_COUNT = 13'h1004;
  localparam logic [12:0] ADDRESS_SCAN_CYCLES = 13'h1005;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DIRECTORY
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        write_q;
  logic [12:0] address_q;
  logic [25:0] data_q;
  logic [4:0]  status_q;
  logic [4:0]  error;
  logic [4:0]  error_set;
  logic [25:0] dir_base;
  logic        begin_access;
  logic        entry_access;
  logic        finish;
  logic [31:0] register_value;

  ivfs_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Take the held request once it is seen in this domain
  assign begin_access = request_sync & ~done & (state == IDLE);
  assign entry_access = ~address_q[12];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (begin_access)
            state <= ACCESS;
        ACCESS:
          if (entry_access)
            state <= DIRECTORY;
          else
            state <= IDLE;
        default:
          if (directory_done)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (begin_access) begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  // Directory entries take a trip through the directory
  always_ff @(posedge clk) begin
    if (!reset_n)
      directory_request <= 1'b0;
    else
      directory_request <= (state == ACCESS) & entry_access;
  end

  always_ff @(posedge clk) begin
    directory_write <= write_q;
    directory_list <= address_q[11:0];
    directory_write_data <= {data_q[12:0], dir_base};
  end

  // Acknowledge nothing while the core reset is asserted. The access is then
  // made again after the reset, which a repeat leaves in the same state.
  assign finish = reset_n & (((state == ACCESS) & ~entry_access) | ((state == DIRECTORY) & directory_done));

  // The acknowledge stays up until the request falls, and survives a core reset
  always_ff @(posedge clk) begin
    done <= request_sync & (done | finish);
  end

  // Register values
  always_comb begin
    case (address_q)
      ADDRESS_ID:          register_value = ID_VALUE;
      ADDRESS_STATUS:      register_value = {27'd0, status_q};
      ADDRESS_ERROR:       register_value = {27'd0, error};
      ADDRESS_DIR_BASE:    register_value = {6'd0, dir_base};
      ADDRESS_BATCH_COUNT: register_value = batch_count;
      ADDRESS_SCAN_CYCLES: register_value = scan_cycles;
      default:             register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if ((state == ACCESS) && !entry_access)
      read_data <= register_value;
    else if ((state == DIRECTORY) && directory_done)
      read_data <= {19'd0, directory_read_data[38:26]};
  end

  // Status and sticky errors
  assign error_set = {stray_return, fill_count, fill_discard, probe_first, probe_discard};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_q <= 5'd0;
      error <= 5'd0;
    end else begin
      status_q <= {initialising, draining, scanning, fill_waiting, set_open};
      if ((state == ACCESS) && write_q && (address_q == ADDRESS_ERROR))
        error <= (error & ~data_q[4:0]) | error_set;
      else
        error <= error | error_set;
    end
  end

  // Keep the directory base through the core reset. It belongs to the register
  // port, and a directory write cut by the reset is made again with it.
  always_ff @(posedge clk) begin
    if ((state == ACCESS) && write_q && (address_q == ADDRESS_DIR_BASE))
      dir_base <= data_q[25:0];
    else if ((state == DIRECTORY) && directory_done && !write_q)
      dir_base <= directory_read_data[25:0];
  end

endmodule
