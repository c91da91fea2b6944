`timescale 1ns/1ps

package bisf_tb_pkg;

  typedef logic [45:0] line_t;
  typedef logic [255:0] data_t;
  typedef logic [31:0] mask_t;
  typedef logic [10:0] bitag_t;

  localparam int HOSTS = 16;
  localparam int LANES = 8;
  localparam int SLICES = 8;

  // credits that the unit returns
  localparam int WREQ_CREDITS = 8;
  localparam int HRD_CREDITS = 4;
  localparam int BIRSP_CREDITS = 4;

  // ring registers
  localparam logic [7:0] REG_BIST_CONTROL = 8'h00;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h01;
  localparam logic [7:0] REG_STALE_RESPONSES = 8'h02;
  localparam logic [7:0] REG_EPOCH = 8'h03;
  localparam logic [7:0] REG_UNIT_STATUS = 8'h04;
  localparam logic [7:0] REG_SLICE_STATUS = 8'h00;
  localparam logic [7:0] REG_VALID_COUNT = 8'h01;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h02;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h03;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h04;
  localparam logic [7:0] REG_ERR_INJECT = 8'h05;
  localparam logic [7:0] REG_BIST_RESULT = 8'h06;
  localparam logic [7:0] REG_TRACKER_LIMIT = 8'h07;

  // write trackers 0 to TRACKERS - 1, read trackers from FIRST_READ_TRACKER
  localparam int TRACKERS = 28;
  localparam int FIRST_READ_TRACKER = 32;
  localparam int LAST_TRACKER = 39;

  localparam int MISS_LATENCY = 12;

  // a write reaches l0 this many cycles after a host read or a BIRsp sent in the same cycle, for its port register
  localparam int WRITE_PORT_CYCLES = 1;
  localparam int MARCH_OPERATIONS = 5120;
  localparam int FILTER_INIT_CYCLES = 256;
  localparam int BIST_LIMIT_CYCLES = 5600;

  function automatic logic [2:0] slice_of(line_t a);
    logic [2:0] s;
    s = {2'b0, a[45]};
    for (int i = 0; i < 45; i += 3) begin
      s ^= a[i +: 3];
    end
    return s;
  endfunction

  function automatic logic [7:0] set_of(line_t a);
    return a[10:3] ^ a[18:11];
  endfunction

  // a line of the given slice and set whose tag (bits 45:11) is tag
  function automatic line_t make_line(int slice, int set, logic [34:0] tag);
    line_t a;
    a = '0;
    a[45:11] = tag;
    a[10:3] = 8'(set) ^ tag[7:0];
    a[2:0] = slice_of(a) ^ 3'(slice);
    return a;
  endfunction

  function automatic int popcount16(logic [15:0] v);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++) begin
      n += int'(v[i]);
    end
    return n;
  endfunction

  // xorshift64*, so that runs repeat on every simulator
  class bisf_random;
    static logic [63:0] state = 64'h9e3779b97f4a7c15;

    static function void seed(int unsigned value);
      state = 64'h9e3779b97f4a7c15 ^ (64'(value) * 64'hbf58476d1ce4e5b9);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    static function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    static function int range(int low, int high);
      logic [63:0] r;
      if (high <= low) begin
        return low;
      end
      r = next();
      return low + int'(r[63:32] % 32'(high - low + 1));
    endfunction
  endclass

  function automatic void seed_random(int unsigned seed);
    bisf_random::seed(seed);
  endfunction

  function automatic logic [63:0] random64();
    return bisf_random::next();
  endfunction

  function automatic int unsigned random32();
    logic [63:0] r;
    r = bisf_random::next();
    return r[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return bisf_random::range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return bisf_random::range(0, 99) < percent;
  endfunction

  function automatic data_t random_data();
    data_t d;
    for (int i = 0; i < 4; i++) begin
      d[64*i +: 64] = random64();
    end
    return d;
  endfunction

  function automatic line_t random_line();
    logic [63:0] r;
    r = random64();
    return r[45:0];
  endfunction

  function automatic logic [15:0] random_hosts(int count);
    logic [15:0] v;
    int h;
    v = '0;
    while (popcount16(v) < count) begin
      h = random_range(0, HOSTS - 1);
      v[h] = 1'b1;
    end
    return v;
  endfunction

  typedef struct {
    longint t;
    bit data;
    logic [15:0] hosts;
    line_t addr;
    bitag_t bitag;
  } bisnp_record_t;

  typedef struct {
    longint t;
    line_t addr;
    longint latency;
  } commit_record_t;

  typedef struct {
    longint t;
    int lane;
    bit kind;
    logic [11:0] id;
    logic [15:0] tag;
  } completion_record_t;

  typedef struct {
    int host;
    logic [15:0] tag;
    longint t_arrival;
    longint t_done;
  } read_record_t;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

endpackage
