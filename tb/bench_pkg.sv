// Bursts, flash fills and flash contents of the Yarra-XIP testbench
package bench_pkg;

  localparam bit [1:0] BURST_FIXED = 2'd0;
  localparam bit [1:0] BURST_INCR = 2'd1;
  localparam bit [1:0] BURST_WRAP = 2'd2;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // SplitMix64 finalizer
  function automatic bit [63:0] mix64(bit [63:0] value);
    value += 64'h9e3779b97f4a7c15;
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  // Plaintext of the flash: a fixed function of line, word and content epoch
  function automatic bit [63:0] plain_word(bit [18:0] line, int word, int epoch);
    return mix64({13'(epoch), line, 30'h2c3a5f17, 2'(word)});
  endfunction

  function automatic bit [255:0] plain_line(bit [18:0] line, int epoch);
    bit [255:0] out;
    for (int w = 0; w < 4; w++)
      out[64 * w +: 64] = plain_word(line, w, epoch);
    return out;
  endfunction

  class burst_c;
    string name;
    int serial;
    bit [7:0] id;
    bit [23:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] kind;
    int gap;

    // Scoreboard state
    longint t_ar;
    longint t_first_r;
    longint t_last_r;
    int en_gen;
    int epoch_floor;
    int next_beat;
    bit accepted;
    bit done;
    bit flushed;
    bit [1:0] resp_log[$];

    function new(string name, bit [23:0] addr, int len, int size, bit [1:0] kind, bit [7:0] id = 8'h00, int gap = 0);
      this.name = name;
      this.addr = addr;
      this.len = 8'(len);
      this.size = 3'(size);
      this.kind = kind;
      this.id = id;
      this.gap = gap;
    endfunction

    function int beats();
      return int'(len) + 1;
    endfunction

    function bit illegal();
      if (kind == 2'd3 || size > 3)
        return 1;
      if (kind == BURST_WRAP)
        return !(len == 1 || len == 3 || len == 7 || len == 15);
      return 0;
    endfunction

    // Beat addresses as AXI4 defines them, with INCR wrapping at 16 MB
    function bit [23:0] beat_address(int n);
      int size_bytes = 1 << size;
      bit [23:0] aligned = addr & ~24'(size_bytes - 1);
      case (kind)
        BURST_FIXED:
          return addr;
        BURST_INCR:
          return n == 0 ? addr : aligned + 24'(n * size_bytes);
        default: begin
          int window = beats() * size_bytes;
          bit [23:0] boundary = aligned & ~24'(window - 1);
          return boundary + 24'((int'(aligned - boundary) + n * size_bytes) % window);
        end
      endcase
    endfunction

    function bit [18:0] line_of(int n);
      bit [23:0] address = beat_address(n);
      return address[23:5];
    endfunction

    function string describe();
      string kind_name;
      case (kind)
        BURST_FIXED: kind_name = "FIXED";
        BURST_INCR: kind_name = "INCR";
        BURST_WRAP: kind_name = "WRAP";
        default: kind_name = "RESERVED";
      endcase
      return $sformatf("burst %0d (%s: id 0x%02h addr 0x%06h len %0d size %0d %s)",
                       serial, name, id, addr, len, size, kind_name);
    endfunction
  endclass

  class fill_c;
    bit [18:0] line;
    longint t_req;
    int latency;
    int gap[4];
    bit [255:0] cipher;
    bit [3:0] error;
    bit [3:0] flip_last;
    bit [1:0] block_error;
    int beat;
    longint t_beat[4];
    bit done;
    realtime t_done_ns;

    function new(bit [18:0] line, longint t_req);
      this.line = line;
      this.t_req = t_req;
    endfunction
  endclass

  class apb_request_c;
    bit write;
    int addr;
    bit [31:0] wdata;
    bit [3:0] strb;
    int expect_mode;
    bit [31:0] rdata;
    bit slverr;
    bit aborted;
    bit done;
    realtime t_start;
    realtime t_end;
  endclass

endpackage
