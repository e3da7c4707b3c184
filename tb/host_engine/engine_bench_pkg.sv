// Requests, expected results and check accounting for the request engine bench.
package engine_bench_pkg;

  typedef logic [7:0] octets_t [$];

  localparam logic [15:0] MAGIC = 16'h5A1A;
  localparam logic [31:0] IDENTITY = 32'h5A1A_D0F1;
  localparam logic [3:0]  READ = 4'd1;
  localparam logic [3:0]  WRITE = 4'd2;

  // STATUS CODES
  localparam int DONE = 0;
  localparam int NO_REGISTER = 1;
  localparam int RUNNING = 2;
  localparam int IN_RESET = 3;
  localparam int NO_CLOCK = 4;
  localparam int SPY_NOT_FROZEN = 5;
  localparam int READ_ONLY = 6;
  localparam int OLDER_TAG = 7;

  // REGISTER ADDRESSES
  localparam logic [27:0] CLOCK = 28'h00002;
  localparam logic [27:0] SOFT_RESET = 28'h00003;
  localparam logic [27:0] RUN = 28'h00010;
  localparam logic [27:0] SEED_THR = 28'h00011;
  localparam logic [27:0] HT_THR = 28'h00012;
  localparam logic [27:0] MASK_LOW = 28'h00013;
  localparam logic [27:0] MASK_HIGH = 28'h00014;
  localparam logic [27:0] PILEUP = 28'h00020;
  localparam logic [27:0] CALIB = 28'h00030;
  localparam logic [27:0] GRID = 28'h00040;
  localparam logic [27:0] OFFSET = 28'h00048;
  localparam logic [27:0] REALIGN = 28'h00060;
  localparam logic [27:0] SPY_ARM = 28'h00061;
  localparam logic [27:0] SPY_STATUS = 28'h00062;
  localparam logic [27:0] LINK_STATUS = 28'h00100;
  localparam logic [27:0] LINK_COUNTERS = 28'h00200;
  localparam logic [27:0] COSINE = 28'h01000;
  localparam logic [27:0] SINE = 28'h01200;
  localparam logic [27:0] RANK = 28'h04000;
  localparam logic [27:0] SPY = 28'h10000;

  typedef struct {
    logic [3:0]  opcode;
    logic [27:0] address;
    logic [31:0] data;
  } operation_t;

  typedef operation_t operations_t [$];

  // One result as the bench accepts it. Status s is allowed when bit s of
  // allowed is set. Read data are compared only under status 0, against
  // value or, when two outcomes are legal, against other.
  typedef struct {
    logic [7:0]  allowed;
    bit          check_data;
    logic [31:0] value;
    bit          has_other;
    logic [31:0] other;
    logic [31:0] mask;                        // bits of the read data that are compared
    bit          zero_data;                   // data must be zero whatever the status
  } expect_t;

  typedef expect_t expects_t [$];

  function automatic operation_t read_of(input logic [27:0] address);
    operation_t operation;
    operation.opcode = READ;
    operation.address = address;
    operation.data = 32'h0;
    return operation;
  endfunction

  function automatic operation_t write_of(input logic [27:0] address, input logic [31:0] data);
    operation_t operation;
    operation.opcode = WRITE;
    operation.address = address;
    operation.data = data;
    return operation;
  endfunction

  function automatic expect_t status_only(input int status);
    expect_t result;
    result.allowed = 8'(1 << status);
    result.check_data = 1'b0;
    result.value = 32'h0;
    result.has_other = 1'b0;
    result.other = 32'h0;
    result.mask = '1;
    result.zero_data = 1'b0;
    return result;
  endfunction

  function automatic expect_t read_value(input logic [31:0] value);
    expect_t result = status_only(DONE);
    result.check_data = 1'b1;
    result.value = value;
    return result;
  endfunction

  function automatic expect_t either(input expect_t first, input int status);
    first.allowed[status] = 1'b1;
    return first;
  endfunction

  function automatic expect_t zero_result(input int status);
    expect_t result = status_only(status);
    result.zero_data = 1'b1;
    return result;
  endfunction

  function automatic string status_text(input logic [7:0] allowed);
    string text = "";
    for (int s = 0; s < 8; s++)
      if (allowed[s]) text = {text, text == "" ? "" : "/", $sformatf("%0d", s)};
    return text;
  endfunction

  function automatic string operation_text(input operation_t operation);
    if (operation.opcode == READ) return $sformatf("read %05x", operation.address);
    if (operation.opcode == WRITE) return $sformatf("write %05x = %08x", operation.address, operation.data);
    return $sformatf("opcode %0d %05x = %08x", operation.opcode, operation.address, operation.data);
  endfunction

  // REQUEST BYTES
  typedef struct {
    logic [15:0] magic;
    int          count;                       // below 0: the number of operations
    logic [15:0] zero;
    int          extra;                       // bytes added (above 0) or cut (below 0) at the end
  } framing_t;

  function automatic framing_t well_formed();
    framing_t framing;
    framing.magic = MAGIC;
    framing.count = -1;
    framing.zero = 16'h0;
    framing.extra = 0;
    return framing;
  endfunction

  function automatic void put16(ref octets_t bytes, input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref octets_t bytes, input logic [31:0] value);
    for (int k = 3; k >= 0; k--) bytes.push_back(value[8*k +: 8]);
  endfunction

  function automatic octets_t request_bytes(input logic [15:0] sequence_number, input operations_t operations,
                                            input framing_t framing);
    octets_t bytes;
    put16(bytes, framing.magic);
    put16(bytes, sequence_number);
    put16(bytes, 16'(framing.count < 0 ? operations.size() : framing.count));
    put16(bytes, framing.zero);
    foreach (operations[k]) begin
      put32(bytes, {operations[k].opcode, operations[k].address});
      put32(bytes, operations[k].data);
    end
    for (int k = 0; k < framing.extra; k++) bytes.push_back(8'(8'hA5 + k));
    for (int k = 0; k < -framing.extra && bytes.size() > 0; k++) void'(bytes.pop_back());
    return bytes;
  endfunction

  function automatic logic [31:0] get32(input octets_t bytes, input int at);
    return {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
  endfunction

  // CHECK ACCOUNTING
  // Every check has a name, so that run.sh can tell that a planted fault
  // fired the check it was planted for.
  int    error_count [string];
  string check_names [$];
  int    notes = 0;

  function automatic void declare_check(input string check);
    if (!error_count.exists(check)) begin
      error_count[check] = 0;
      check_names.push_back(check);
    end
  endfunction

  function automatic void check_failed(input string check, input string message);
    declare_check(check);
    error_count[check]++;
    if (error_count[check] <= 200) $display("ERROR %s at %.1f ns: %s", check, $realtime, message);
  endfunction

  function automatic int total_errors();
    int total = 0;
    foreach (check_names[k]) total += error_count[check_names[k]];
    return total;
  endfunction

  function automatic string check_summary();
    string text = "CHECKS";
    foreach (check_names[k]) text = {text, $sformatf(" %s %0d", check_names[k], error_count[check_names[k]])};
    return text;
  endfunction

endpackage
