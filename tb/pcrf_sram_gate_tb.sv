`timescale 1ns/1ps

package pcrf_sram_gate_tb_pkg;

  // rising edges seen on the macro clock pins inside the wrapper since the last strobe
  int read_rises = 0;
  int write_rises = 0;
  bit read_unknown = 0;
  bit write_unknown = 0;
  int wrapper_macros = 0;

  function automatic bit inside_wrapper(string path);
    string prefix = "pcrf_sram_gate_tb.dut.";
    return path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix;
  endfunction

endpackage

// bound into every macro; only the one inside the wrapper counts
module pcrf_sram_gate_pulses (
  input logic rclk,
  input logic wclk
);

  import pcrf_sram_gate_tb_pkg::*;

  bit counted = 0;

  initial begin
    counted = inside_wrapper($sformatf("%m"));
    if (counted) wrapper_macros++;
  end

  always @(rclk) begin
    if (counted) begin
      if ($isunknown(rclk)) read_unknown = 1;
      else if (rclk) read_rises++;
    end
  end

  always @(wclk) begin
    if (counted) begin
      if ($isunknown(wclk)) write_unknown = 1;
      else if (wclk) write_rises++;
    end
  end

endmodule

bind fakeregfile_128x64 pcrf_sram_gate_pulses u_pulses (.rclk(rclk), .wclk(wclk));

module pcrf_sram_gate_tb;

  import pcrf_sram_gate_tb_pkg::*;

  localparam real HALF_NS = 0.476;
  localparam real STROBE_NS = 0.020;
  localparam int ADDRESSES = 128;

  int random_cycles = 200000;

  logic clk = 1'b0;
  logic test_enable = 1'b0;
  logic read_enable = 1'b0;
  logic [6:0] read_address = '0;
  logic [63:0] read_data;
  logic write_enable = 1'b0;
  logic [6:0] write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic [63:0] reference_data;

  pcrf_sram_128x64 dut (.*);

  // release 1.0 wiring, both clocks free
  fakeregfile_128x64 reference (
    .rdata_out (reference_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  typedef enum {BUSY, IDLE, SAME_ADDRESS, STREAM, SCAN} mode_t;

  int cycle = 0;
  int failures = 0;
  int data_failures = 0;
  int hold_failures = 0;
  int pulse_failures = 0;
  string first_failure = "";
  logic [63:0] held_data;

  int read_pulses = 0;
  int write_pulses = 0;
  int read_opened = 0;
  int write_opened = 0;
  int reads = 0;
  int writes = 0;
  int same_address = 0;
  int test_cycles = 0;
  int idle_cycles = 0;

  mode_t mode = BUSY;
  int stretch = 0;
  logic [6:0] hot_base = '0;
  logic [6:0] stream_address = '0;

  function automatic void flag(string what);
    failures++;
    if (failures == 1) first_failure = $sformatf("cycle %0d: %s", cycle, what);
    if (failures <= 10) $display("cycle %0d: %s", cycle, what);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(0, 5))
      0: return '1;
      1: return '0;
      2: return random_word() & random_word() & random_word();
      3: return 64'hff << (8 * $urandom_range(0, 7));
      default: return random_word();
    endcase
  endfunction

  // addresses near a moving base, so that reads often meet recent writes
  function automatic logic [6:0] random_address();
    if ($urandom_range(0, 3) == 0) return 7'($urandom());
    return hot_base + 7'($urandom_range(0, 3));
  endfunction

  // read_data may only move in the clock high phase after an edge with read_enable high
  always @(read_data) begin
    if (cycle > 0 && read_enable !== 1'b1) begin
      hold_failures++;
      flag($sformatf("read_data moved to %h with read_enable low", read_data));
    end
  end

  task automatic choose_mode();
    case ($urandom_range(0, 9))
      0, 1: begin
        mode = IDLE;
        stretch = $urandom_range(20, 200);
      end
      2: begin
        mode = SAME_ADDRESS;
        stretch = $urandom_range(1, 20);
      end
      3, 4: begin
        mode = STREAM;
        stretch = $urandom_range(4, 40);
        stream_address = 7'($urandom());
      end
      5: begin
        mode = SCAN;
        stretch = $urandom_range(1, 30);
      end
      default: begin
        mode = BUSY;
        stretch = $urandom_range(1, 60);
      end
    endcase
    hot_base = 7'($urandom());
  endtask

  // addresses, data and masks are random even on disabled ports
  task automatic drive_random();
    if (stretch == 0) choose_mode();
    stretch--;
    read_address = random_address();
    write_address = random_address();
    write_data = random_word();
    write_mask = random_mask();
    test_enable = $urandom_range(0, 9) == 0;
    case (mode)
      IDLE: begin
        test_enable = 1'b0;
        read_enable = 1'b0;
        write_enable = 1'b0;
      end
      SAME_ADDRESS: begin
        read_enable = 1'b1;
        write_enable = 1'b1;
        read_address = write_address;
      end
      STREAM: begin
        read_enable = $urandom_range(0, 1);
        write_enable = !read_enable || $urandom_range(0, 1);
        read_address = stream_address;
        write_address = stream_address + 7'($urandom_range(0, 1));
        stream_address++;
      end
      SCAN: begin
        test_enable = 1'b1;
        read_enable = $urandom_range(0, 1);
        write_enable = $urandom_range(0, 1);
      end
      default: begin
        read_enable = $urandom_range(0, 9) < 6;
        write_enable = $urandom_range(0, 9) < 6;
      end
    endcase
  endtask

  // compare, hold and pulse checks just before the falling edge
  task automatic check_cycle();
    bit read_open = read_enable || test_enable;
    bit write_open = write_enable || test_enable;
    if (read_data !== reference_data) begin
      data_failures++;
      flag($sformatf("read_data %h, reference %h (read_enable %b, address %0d)", read_data, reference_data, read_enable,
        read_address));
    end
    if (!read_enable && read_data !== held_data) begin
      hold_failures++;
      flag($sformatf("read_data %h not held at %h", read_data, held_data));
    end
    if (read_unknown || write_unknown) begin
      pulse_failures++;
      flag($sformatf("clock pin unknown (read %b, write %b)", read_unknown, write_unknown));
    end
    if (read_rises != int'(read_open)) begin
      pulse_failures++;
      flag($sformatf("%0d read clock pulses, expected %0d (read_enable %b, test_enable %b)", read_rises, read_open,
        read_enable, test_enable));
    end
    if (write_rises != int'(write_open)) begin
      pulse_failures++;
      flag($sformatf("%0d write clock pulses, expected %0d (write_enable %b, test_enable %b)", write_rises, write_open,
        write_enable, test_enable));
    end

    read_pulses += read_rises > 0;
    write_pulses += write_rises > 0;
    read_opened += read_open;
    write_opened += write_open;
    reads += read_enable;
    writes += write_enable;
    same_address += read_enable && write_enable && read_address == write_address;
    test_cycles += test_enable;
    idle_cycles += !read_enable && !write_enable && !test_enable;

    held_data = read_data;
    read_rises = 0;
    write_rises = 0;
    read_unknown = 0;
    write_unknown = 0;
  endtask

  // one clock cycle, inputs set with the falling edge
  task automatic run_cycle();
    #(HALF_NS);
    clk = 1'b1;
    #(HALF_NS - STROBE_NS);
    cycle++;
    check_cycle();
    #(STROBE_NS);
    clk = 1'b0;
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", random_cycles)) $display("random cycles %0d", random_cycles);

    // fill every word, reading alongside
    for (int address = 0; address < ADDRESSES; address++) begin
      read_enable = $urandom_range(0, 1);
      read_address = 7'($urandom());
      write_enable = 1'b1;
      write_address = 7'(address);
      write_data = random_word();
      write_mask = '1;
      run_cycle();
    end

    // random traffic
    repeat (random_cycles) begin
      drive_random();
      run_cycle();
    end

    // read back every word
    test_enable = 1'b0;
    write_enable = 1'b0;
    for (int address = 0; address < ADDRESSES; address++) begin
      read_enable = 1'b1;
      read_address = 7'(address);
      run_cycle();
    end
    read_enable = 1'b0;
    repeat (4) run_cycle();

    if (wrapper_macros != 1) flag($sformatf("%0d macros found inside the wrapper, expected 1", wrapper_macros));
    if (read_pulses == 0 || read_pulses == cycle) flag("read clock never gated or never pulsed");
    if (write_pulses == 0 || write_pulses == cycle) flag("write clock never gated or never pulsed");

    $display("cycles %0d: reads %0d, writes %0d, same address %0d, test %0d, idle %0d", cycle, reads, writes,
      same_address, test_cycles, idle_cycles);
    $display("duty read %0d/%0d (%.1f%%, opened %0d), write %0d/%0d (%.1f%%, opened %0d)", read_pulses, cycle,
      100.0 * read_pulses / cycle, read_opened, write_pulses, cycle, 100.0 * write_pulses / cycle, write_opened);
    if (failures == 0) begin
      $display("SRAMGATE PASS");
      $finish;
    end
    $display("SRAMGATE FAIL %s (%0d failures: %0d data, %0d hold, %0d pulse)", first_failure, failures, data_failures,
      hold_failures, pulse_failures);
    $fatal(1);
  end

endmodule
