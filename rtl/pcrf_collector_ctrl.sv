module pcrf_collector_ctrl #(
  parameter int NUM_COLLECTORS = pcrf_pkg::NUM_COLLECTORS
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic                                     head_valid,
  input  logic                                     head_present,
  input  logic [3:0]                               head_warp,
  input  logic [3:0]                               head_match_warp,
  input  logic [4:0]                               head_src0,
  input  logic [4:0]                               head_src1,
  input  logic [4:0]                               head_src2,
  input  logic [15:0]                              head_mask,
  input  logic [12:0]                              head_tag,
  input  logic [2:0]                               head_offset,
  output logic                                     pop_held,
  output logic                                     pop_released,
  input  logic                                     out_free,
  input  logic [4*NUM_COLLECTORS-1:0]              grant,
  output logic [4*NUM_COLLECTORS-1:0]              request,
  output logic [4*NUM_COLLECTORS-1:0]              packing_request,
  output logic [NUM_COLLECTORS*NUM_COLLECTORS-1:0] older,
  output logic [NUM_COLLECTORS*NUM_COLLECTORS-1:0] disjoint,
  output logic [8*NUM_COLLECTORS-1:0]              slice_mask,
  output logic [28*NUM_COLLECTORS-1:0]             read_address,
  output logic [24*NUM_COLLECTORS-1:0]             op_load,
  output logic [6*NUM_COLLECTORS-1:0]              op_bank,
  output logic [NUM_COLLECTORS-1:0]                disp_sel,
  output logic                                     disp_load,
  output logic [12:0]                              disp_tag,
  output logic [15:0]                              disp_mask,
  output logic [2:0]                               disp_offset,
  output logic [3:0]                               conflict
);

  localparam int N = NUM_COLLECTORS;
  localparam int BANKS = pcrf_pkg::NUM_BANKS;
  localparam int SLICES = pcrf_pkg::NUM_SLICES;
  localparam int LINKS = N * (N - 1);
  localparam int OLDER = 2;
  localparam int BLOCKS = 1;
  localparam int DISJOINT = 0;

  // ordered pair of two different collectors
  function automatic int link_index(int row, int column);
    return row * (N - 1) + (column < row ? column : column - 1);
  endfunction

  // collector state
  logic [N-1:0]              valid_q;
  logic [N-1:0]              lowest_free_q;
  logic [N-1:0]              below_valid_q;
  logic                      any_free_q;
  logic [N-1:0]              settled_q;
  logic [N-1:0]              blocked_q;
  logic [N-1:0]              candidate_q;
  logic [N-1:0]              write_valid_q;
  logic [N-1:0]              write_candidate_q;
  logic [N-1:0]              select_q;
  logic [N-1:0]              dispatch_q;
  logic                      pending_q;
  logic [N-1:0][3:0]         warp_q;
  logic [N-1:0][3:0]         match_warp_q;
  logic [N-1:0][2:0][4:0]    source_q;
  logic [N-1:0][15:0]        mask_q;
  logic [N-1:0][12:0]        tag_q;
  logic [N-1:0][2:0]         offset_q;
  logic [N-1:0][7:0]         slice_mask_q;
  logic [N-1:0][2:0]         same_q;
  logic [N-1:0][2:0]         outstanding_q;
  logic [N-1:0][3:0][2:0]    entry_q;
  logic [3:0][N-1:0]         request_q;
  logic [3:0][N-1:0]         packing_request_q;
  logic [N-1:0][2:0]         granted_q;
  logic [N-1:0][2:0]         landing_q;
  logic [LINKS-1:0][2:0]     relation_q;

  logic [2:0][4:0] head_source;
  logic [2:0]      head_same;
  logic [2:0]      head_waiting;
  logic            head_empty;
  logic [3:0]      head_request;
  logic [3:0][2:0] head_entry;
  logic [7:0]      head_pairs;
  logic [7:0]      head_slice_mask;
  logic [N-1:0]    head_same_warp;
  logic [N-1:0]    head_disjoint;

  logic [N-1:0][N-1:0] older_matrix;
  logic [N-1:0][N-1:0] blocks_matrix;
  logic [N-1:0][N-1:0] disjoint_matrix;

  logic              reuse;
  logic [N-1:0]      free;
  logic [N-1:0]      survivor;
  logic [N-1:0]      behind;
  logic [N-1:0]      eligible_held;
  logic [N-1:0]      eligible_released;
  logic              newcomer_held;
  logic              newcomer_released;
  logic [N-1:0]      allocate_held;
  logic [N-1:0]      allocate_released;
  logic [3:0][N-1:0] left;
  logic [3:0][N-1:0] none;
  logic [N-1:0]      settled_next;
  logic [N-1:0]      write_held;
  logic [N-1:0]      write_released;

  // both choices of out_free, kept apart so that synthesis leaves it in the last gates
  (* keep *) logic [N-1:0]      allocate;
  (* keep *) logic [N-1:0]      write;
  (* keep *) logic [N-1:0]      valid_held;
  (* keep *) logic [N-1:0]      valid_released;
  (* keep *) logic [3:0][N-1:0] left_lowest;
  (* keep *) logic [3:0]        left_any;
  (* keep *) logic [N-1:0]      lowest_free_held;
  (* keep *) logic [N-1:0]      lowest_free_released;
  (* keep *) logic [N-1:0]      below_valid_held;
  (* keep *) logic [N-1:0]      below_valid_released;
  (* keep *) logic              any_free_held;
  (* keep *) logic              any_free_released;
  (* keep *) logic [N-1:0]      blocked_held;
  (* keep *) logic [N-1:0]      blocked_released;
  (* keep *) logic [N-1:0]      candidate_held;
  (* keep *) logic [N-1:0]      candidate_released;
  (* keep *) logic              pending_held;
  (* keep *) logic              pending_released;

  logic [N-1:0][3:0][2:0] lead;
  logic [3:0][N-1:0]      crowded;
  logic [N-1:0][3:0][2:0] following;
  logic [N-1:0][2:0]      waiting;
  logic [N-1:0][2:0]      granted_next;
  logic [3:0][N-1:0]      request_kept;
  logic [N-1:0][2:0]      outstanding_next;
  logic [3:0][N-1:0]      request_next;
  logic [LINKS-1:0][2:0]  relation_next;

  // head decode
  assign head_source = {head_src2, head_src1, head_src0};
  assign head_same[0] = head_src0 == head_src1;
  assign head_same[1] = head_src0 == head_src2;
  assign head_same[2] = head_src1 == head_src2;
  assign head_empty = !(|head_mask);

  // a source naming the register of a lower operand takes that operand's read
  assign head_waiting[0] = !head_empty;
  assign head_waiting[1] = !head_empty & !head_same[0];
  assign head_waiting[2] = !head_empty & !head_same[1] & !head_same[2];

  // first read of each bank
  // a duplicate source comes after its original in the same bank, so the entry needs no comparison
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] in_bank;
      for (int o = 0; o < 3; o++) begin
        in_bank[o] = head_source[o][1:0] == 2'(b);
      end
      head_request[b] = |(in_bank & head_waiting);
      head_entry[b] = in_bank[0] ? head_source[0][4:2] : in_bank[1] ? head_source[1][4:2] : head_source[2][4:2];
    end
  end

  // physical slices of the head
  always_comb begin
    for (int p = 0; p < pcrf_pkg::LANES / 2; p++) begin
      head_pairs[p] = head_mask[2*p] | head_mask[2*p+1];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_slice_mask[s] = head_pairs[3'(s) - head_offset];
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      head_same_warp[c] = match_warp_q[c] == head_match_warp;
      head_disjoint[c] = !(|(slice_mask_q[c] & head_slice_mask));
    end
  end

  // pairwise matrices, diagonal zero
  always_comb begin
    for (int j = 0; j < N; j++) begin
      for (int c = 0; c < N; c++) begin
        if (j == c) begin
          older_matrix[j][c] = 1'b0;
          blocks_matrix[j][c] = 1'b0;
          disjoint_matrix[j][c] = 1'b0;
        end else begin
          older_matrix[j][c] = relation_q[link_index(j, c)][OLDER];
          blocks_matrix[j][c] = relation_q[link_index(j, c)][BLOCKS];
          disjoint_matrix[j][c] = relation_q[link_index(j, c)][DISJOINT];
        end
      end
    end
  end

  // allocation with and without the release, out_free picks one late
  // the released candidate is taken only when no free collector lies below it
  assign reuse = |(candidate_q & below_valid_q);
  assign allocate_held = head_valid ? lowest_free_q : '0;
  assign allocate_released = head_valid ? ((candidate_q & below_valid_q) | (lowest_free_q & {N{!reuse}})) : '0;
  assign allocate = out_free ? allocate_released : allocate_held;
  assign free = ~valid_q;
  assign survivor = valid_q & ~candidate_q;
  assign valid_held = valid_q | allocate_held;
  assign valid_released = survivor | allocate_released;
  assign pop_held = head_valid & any_free_q;
  assign pop_released = head_valid & (any_free_q | pending_q);

  // free collectors of the next cycle, unchanged when the head takes the released candidate
  // the four sets that can be left are ranked from registers alone and chosen at the end
  always_comb begin
    left[0] = free;
    left[1] = free & ~lowest_free_q;
    left[2] = free | candidate_q;
    left[3] = (free & ~lowest_free_q) | candidate_q;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < N; c++) begin
        none[k][c] = 1'b1;
        for (int j = 0; j < c; j++) begin
          none[k][c] = none[k][c] & !left[k][j];
        end
      end
      left_lowest[k] = left[k] & none[k];
      left_any[k] = |left[k];
    end
    if (head_present) begin
      lowest_free_held = left_lowest[1];
      any_free_held = left_any[1];
    end else begin
      lowest_free_held = left_lowest[0];
      any_free_held = left_any[0];
    end
    if (head_present && reuse) begin
      lowest_free_released = lowest_free_q;
      any_free_released = any_free_q;
    end else if (head_present) begin
      lowest_free_released = left_lowest[3];
      any_free_released = left_any[3];
    end else begin
      lowest_free_released = left_lowest[2];
      any_free_released = left_any[2];
    end

    // no free collector below c: the lowest free one is c or above, or there is none
    for (int c = 0; c < N; c++) begin
      logic above_held;
      logic above_released;
      above_held = !any_free_held;
      above_released = !any_free_released;
      for (int j = c; j < N; j++) begin
        above_held = above_held | lowest_free_held[j];
        above_released = above_released | lowest_free_released[j];
      end
      below_valid_held[c] = above_held;
      below_valid_released[c] = above_released;
    end
  end

  // valid bits, with a copy for the writes of relations and entries
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      write_valid_q <= '0;
      lowest_free_q <= N'(1);
      below_valid_q <= N'(1);
      any_free_q <= 1'b1;
    end else if (out_free) begin
      valid_q <= valid_released;
      write_valid_q <= valid_released;
      lowest_free_q <= lowest_free_released;
      below_valid_q <= below_valid_released;
      any_free_q <= any_free_released;
    end else begin
      valid_q <= valid_held;
      write_valid_q <= valid_held;
      lowest_free_q <= lowest_free_held;
      below_valid_q <= below_valid_held;
      any_free_q <= any_free_held;
    end
  end

  // settled next cycle: nothing waits now, as a read waiting now still waits or is in its first grant stage then
  always_comb begin
    for (int c = 0; c < N; c++) begin
      settled_next[c] = allocate[c] ? head_empty : !(|waiting[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settled_q <= '0;
    end else begin
      settled_q <= settled_next;
    end
  end

  // blocked by an older collector of the same warp that stays
  always_comb begin
    for (int c = 0; c < N; c++) begin
      behind[c] = 1'b0;
      for (int j = 0; j < N; j++) begin
        behind[c] = behind[c] | (survivor[j] & blocks_matrix[j][c]);
      end
    end
    for (int c = 0; c < N; c++) begin
      blocked_held[c] = allocate_held[c] ? |(valid_q & head_same_warp) : blocked_q[c];
      blocked_released[c] = allocate_released[c] ? |(survivor & head_same_warp) : survivor[c] & behind[c];
    end
  end

  // next cycle's candidate, the oldest collector that is settled and not blocked
  // the newly allocated one is the youngest and is chosen only when no other is eligible
  always_comb begin
    eligible_held = valid_q & settled_q & ~blocked_q;
    eligible_released = survivor & settled_q & ~behind;
    newcomer_held = head_empty & !(|(valid_q & head_same_warp)) & !(|eligible_held);
    newcomer_released = head_empty & !(|(survivor & head_same_warp)) & !(|eligible_released);
    for (int c = 0; c < N; c++) begin
      logic oldest_held;
      logic oldest_released;
      oldest_held = eligible_held[c];
      oldest_released = eligible_released[c];
      for (int j = 0; j < N; j++) begin
        oldest_held = oldest_held & !(eligible_held[j] & older_matrix[j][c]);
        oldest_released = oldest_released & !(eligible_released[j] & older_matrix[j][c]);
      end
      candidate_held[c] = oldest_held | (allocate_held[c] & newcomer_held);
      candidate_released[c] = oldest_released | (allocate_released[c] & newcomer_released);
    end
    pending_held = |eligible_held | (pop_held & newcomer_held);
    pending_released = |eligible_released | (pop_released & newcomer_released);
  end

  // the candidate has copies for the writes, the slices and the bundle fields
  always_ff @(posedge clk) begin
    if (reset) begin
      blocked_q <= '0;
      candidate_q <= '0;
      write_candidate_q <= '0;
      select_q <= '0;
      dispatch_q <= '0;
      pending_q <= 1'b0;
    end else if (out_free) begin
      blocked_q <= blocked_released;
      candidate_q <= candidate_released;
      write_candidate_q <= candidate_released;
      select_q <= candidate_released;
      dispatch_q <= candidate_released;
      pending_q <= pending_released;
    end else begin
      blocked_q <= blocked_held;
      candidate_q <= candidate_held;
      write_candidate_q <= candidate_held;
      select_q <= candidate_held;
      dispatch_q <= candidate_held;
      pending_q <= pending_held;
    end
  end

  // reads waiting now: outstanding ones less those granted in the last cycle
  assign waiting = outstanding_q & ~granted_q;

  // lowest waiting operand per bank and the one after it
  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [2:0] in_bank;
        for (int o = 0; o < 3; o++) begin
          in_bank[o] = waiting[c][o] & (source_q[c][o][1:0] == 2'(b));
        end
        lead[c][b][0] = in_bank[0];
        lead[c][b][1] = in_bank[1] & !in_bank[0];
        lead[c][b][2] = in_bank[2] & !in_bank[1] & !in_bank[0];
        crowded[b][c] = (in_bank[0] & in_bank[1]) | (in_bank[0] & in_bank[2]) | (in_bank[1] & in_bank[2]);
        following[c][b] = in_bank[0] & in_bank[1] ? source_q[c][1][4:2] : source_q[c][2][4:2];
      end
    end
  end

  // grants taken; a granted bank keeps its request only while a second read waits in it
  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int o = 0; o < 3; o++) begin
        granted_next[c][o] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          granted_next[c][o] = granted_next[c][o] | (grant[N*b+c] & lead[c][b][o]);
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < N; c++) begin
        request_kept[b][c] = request_q[b][c] & (!grant[N*b+c] | crowded[b][c]);
      end
    end
  end

  // read state; grants reach the outstanding bits a cycle late, through granted_q
  always_comb begin
    for (int c = 0; c < N; c++) begin
      outstanding_next[c] = waiting[c] | ({3{allocate[c]}} & head_waiting);
      for (int b = 0; b < BANKS; b++) begin
        request_next[b][c] = request_kept[b][c] | (allocate[c] & head_request[b]);
      end
    end
  end

  // the packing search has its own copy of the requests to halve their load
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= '0;
      request_q <= '0;
      packing_request_q <= '0;
    end else begin
      outstanding_q <= outstanding_next;
      request_q <= request_next;
      packing_request_q <= request_next;
    end
  end

  // read entry of each bank, moved on by a grant
  // free collectors and the candidate wait for no read, so they take the head's entries without out_free
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_released[c]) begin
          entry_q[c][b] <= head_entry[b];
        end else if (grant[N*b+c]) begin
          entry_q[c][b] <= following[c][b];
        end
      end
    end
  end

  // grant stages, the second one spread to operands sharing the register
  always_ff @(posedge clk) begin
    if (reset) begin
      granted_q <= '0;
      landing_q <= '0;
    end else begin
      granted_q <= granted_next;
      for (int c = 0; c < N; c++) begin
        landing_q[c][0] <= granted_q[c][0];
        landing_q[c][1] <= granted_q[c][1] | (same_q[c][0] & granted_q[c][0]);
        landing_q[c][2] <= granted_q[c][2] | (same_q[c][1] & granted_q[c][0]) | (same_q[c][2] & granted_q[c][1]);
      end
    end
  end

  // a bank counts a conflict while a read of it still waits after this cycle's grants
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      conflict[b] = |request_kept[b];
    end
  end

  // request fields, loaded through a clock gate so that out_free only reaches its enable
  // fields that steer grants, blocking and op_load are reset, and the gate opens for the reset
  for (genvar c = 0; c < N; c++) begin : g_collector
    logic            field_clk;
    logic [3:0]      warp;
    logic [3:0]      match_warp;
    logic [2:0][4:0] source;
    logic [15:0]     mask;
    logic [12:0]     tag;
    logic [2:0]      offset;
    logic [7:0]      slices;
    logic [2:0]      same;

    pcrf_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (allocate[c] | reset),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      warp <= head_warp;
      mask <= head_mask;
      tag <= head_tag;
      offset <= head_offset;
    end

    always_ff @(posedge field_clk) begin
      if (reset) begin
        source <= '0;
        match_warp <= '0;
        slices <= '0;
        same <= '0;
      end else begin
        source <= head_source;
        match_warp <= head_warp;
        slices <= head_slice_mask;
        same <= head_same;
      end
    end

    assign warp_q[c] = warp;
    assign match_warp_q[c] = match_warp;
    assign source_q[c] = source;
    assign mask_q[c] = mask;
    assign tag_q[c] = tag;
    assign offset_q[c] = offset;
    assign slice_mask_q[c] = slices;
    assign same_q[c] = same;
  end

  // pairwise relations, both orders stored to halve the load on each flop
  // free collectors take the head's relations every cycle, as no one reads them, so only the candidate's wait for out_free
  assign write_held = ~write_valid_q;
  assign write_released = ~write_valid_q | write_candidate_q;
  assign write = out_free ? write_released : write_held;

  always_comb begin
    relation_next = relation_q;
    for (int j = 0; j < N; j++) begin
      for (int c = 0; c < N; c++) begin
        if (j != c) begin
          if (write[c]) begin
            relation_next[link_index(j, c)] = {1'b1, head_same_warp[j], head_disjoint[j]};
          end else if (write[j]) begin
            relation_next[link_index(j, c)] = {1'b0, 1'b0, head_disjoint[c]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      relation_q <= '0;
    end else begin
      relation_q <= relation_next;
    end
  end

  // to the arbiter
  assign request = request_q;
  assign packing_request = packing_request_q;
  assign older = older_matrix;
  assign disjoint = disjoint_matrix;
  assign slice_mask = slice_mask_q;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        read_address[28*c+7*b +: 7] = {warp_q[c], entry_q[c][b]};
      end
    end
  end

  // to the slices
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < N; c++) begin
        for (int o = 0; o < 3; o++) begin
          op_load[3*N*s+3*c+o] = landing_q[c][o] & slice_mask_q[c][s];
        end
      end
    end
    for (int c = 0; c < N; c++) begin
      for (int o = 0; o < 3; o++) begin
        op_bank[6*c+2*o +: 2] = source_q[c][o][1:0];
      end
    end
  end

  // dispatch
  assign disp_sel = select_q;
  assign disp_load = out_free & pending_q;

  always_comb begin
    disp_tag = '0;
    disp_mask = '0;
    disp_offset = '0;
    for (int c = 0; c < N; c++) begin
      disp_tag = disp_tag | ({13{dispatch_q[c]}} & tag_q[c]);
      disp_mask = disp_mask | ({16{dispatch_q[c]}} & mask_q[c]);
      disp_offset = disp_offset | ({3{dispatch_q[c]}} & offset_q[c]);
    end
  end

endmodule
