package pcrf_tb_pkg;

  import pcrf_model_pkg::*;

  class request_item;
    bit [3:0] warp;
    bit [4:0] source [3];
    bit [15:0] mask;
    bit [12:0] tag;
    longint not_before;
    longint accepted;
    pcrf_request record;

    function new(bit [3:0] warp, bit [4:0] source0, bit [4:0] source1, bit [4:0] source2, bit [15:0] mask);
      this.warp = warp;
      this.source[0] = source0;
      this.source[1] = source1;
      this.source[2] = source2;
      this.mask = mask;
      this.not_before = 0;
      this.accepted = -1;
      this.record = null;
    endfunction
  endclass

  class beat_item;
    longint at;
    bit [3:0] warp;
    bit [4:0] register;
    bit [511:0] data;
    bit [15:0] mask;
  endclass

  class control_item;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit started;
    bit done;
    bit abandoned;
    bit failed;
    logic [31:0] rdata;
    longint begin_cycle;
    longint begin_cfg_edge;
    longint ack_cycle;
    longint end_cycle;

    function new(bit write, bit [7:0] address, bit [31:0] data);
      this.write = write;
      this.address = address;
      this.data = data;
      this.started = 0;
      this.done = 0;
      this.abandoned = 0;
      this.failed = 0;
      this.rdata = 'x;
      this.begin_cycle = -1;
      this.begin_cfg_edge = -1;
      this.ack_cycle = -1;
      this.end_cycle = -1;
    endfunction
  endclass

  // xorshift, so that every simulator draws the same stimulus
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] draw = next();
      return limit == 0 ? 0 : int'(draw[63:32] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit [31:0] word();
      bit [63:0] draw = next();
      return draw[63:32];
    endfunction

    function bit [511:0] wide();
      bit [511:0] data;
      for (int i = 0; i < 8; i++) data[64*i +: 64] = next();
      return data;
    endfunction
  endclass

endpackage
