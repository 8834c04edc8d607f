module pcrf_req_queue (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic [3:0]                        req_warp,
  input  logic [4:0]                        req_src0,
  input  logic [4:0]                        req_src1,
  input  logic [4:0]                        req_src2,
  input  logic [15:0]                       req_mask,
  input  logic [12:0]                       req_tag,
  input  logic [3*pcrf_pkg::NUM_WARPS-1:0]  offsets,
  input  logic                              out_free,
  input  logic                              pop_held,
  input  logic                              pop_released,
  output logic                              head_valid,
  output logic                              head_present,
  output logic [3:0]                        head_warp,
  output logic [3:0]                        head_match_warp,
  output logic [4:0]                        head_src0,
  output logic [4:0]                        head_src1,
  output logic [4:0]                        head_src2,
  output logic [15:0]                       head_mask,
  output logic [12:0]                       head_tag,
  output logic [2:0]                        head_offset
);

  localparam int WIDTH = 51;

  logic             push;
  logic [2:0]       offset;
  logic [WIDTH-1:0] incoming;
  logic             head_valid_q;
  logic             present_q;
  logic             ready_q;
  logic             tail_valid;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] head_q;
  logic [3:0]       match_warp_q;
  logic [WIDTH-1:0] tail_q;

  // both choices of out_free, kept apart so that synthesis leaves it in the last gates
  (* keep *) logic head_valid_held;
  (* keep *) logic head_valid_released;
  (* keep *) logic ready_held;
  (* keep *) logic ready_released;

  // the tail entry is valid exactly when the queue is full
  assign tail_valid = !ready_q;

  assign req_ready = ready_q & !reset;
  assign push = req_valid & req_ready;
  assign offset = offsets[3*req_warp +: 3];
  assign incoming = {offset, req_tag, req_mask, req_src2, req_src1, req_src0, req_warp};

  // next state for both pop choices, out_free picks one late
  assign head_valid_held = pop_held ? (tail_valid | push) : (head_valid_q | push);
  assign head_valid_released = pop_released ? (tail_valid | push) : (head_valid_q | push);
  assign ready_held = pop_held | (ready_q & !(head_valid_q & req_valid));
  assign ready_released = pop_released | (ready_q & !(head_valid_q & req_valid));

  // present_q copies head_valid_q for the collectors' bookkeeping of free ones, to share the load
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      present_q <= 1'b0;
      ready_q <= 1'b1;
    end else if (out_free) begin
      head_valid_q <= head_valid_released;
      present_q <= head_valid_released;
      ready_q <= ready_released;
    end else begin
      head_valid_q <= head_valid_held;
      present_q <= head_valid_held;
      ready_q <= ready_held;
    end
  end

  // entries
  assign head_load = (out_free ? pop_released : pop_held) | !head_valid_q;
  assign tail_load = push & head_valid_q;

  pcrf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  pcrf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // a copy of the head's warp for the collectors' comparisons, so that the copy loads nothing else
  always_ff @(posedge head_clk) begin
    head_q <= tail_valid ? tail_q : incoming;
    match_warp_q <= tail_valid ? tail_q[3:0] : req_warp;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= incoming;
  end

  assign head_valid = head_valid_q;
  assign head_present = present_q;
  assign head_match_warp = match_warp_q;
  assign {head_offset, head_tag, head_mask, head_src2, head_src1, head_src0, head_warp} = head_q;

endmodule
