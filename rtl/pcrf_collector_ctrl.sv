module pcrf_collector_ctrl #(
  parameter int NUM_COLLECTORS = pcrf_pkg::NUM_COLLECTORS
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic                                     head_valid,
  input  logic [3:0]                               head_warp,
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
  output logic [2:0]                               disp_offset
);

  localparam int N = NUM_COLLECTORS;
  localparam int BANKS = pcrf_pkg::NUM_BANKS;
  localparam int SLICES = pcrf_pkg::NUM_SLICES;
  localparam int LINKS = N * (N - 1);
  localparam int OLDER = 2;
  localparam int SAME_WARP = 1;
  localparam int DISJOINT = 0;

  // ordered pair of two different collectors
  function automatic int link_index(int row, int column);
    return row * (N - 1) + (column < row ? column : column - 1);
  endfunction

  function automatic logic [N-1:0] lowest_set(logic [N-1:0] vector);
    logic [N-1:0] result;
    logic         seen;
    seen = 1'b0;
    for (int c = 0; c < N; c++) begin
      result[c] = vector[c] & !seen;
      seen = seen | vector[c];
    end
    return result;
  endfunction

  // collector state
  logic [N-1:0]           valid_q;
  logic [N-1:0][3:0]      warp_q;
  logic [N-1:0][2:0][4:0] source_q;
  logic [N-1:0][15:0]     mask_q;
  logic [N-1:0][12:0]     tag_q;
  logic [N-1:0][2:0]      offset_q;
  logic [N-1:0][7:0]      slice_mask_q;
  logic [N-1:0][2:0]      same_q;
  logic [N-1:0][2:0]      waiting_q;
  logic [3:0][N-1:0]      request_q;
  logic [3:0][N-1:0]      packing_request_q;
  logic [N-1:0][2:0]      granted_q;
  logic [N-1:0][2:0]      landing_q;
  logic [LINKS-1:0][2:0]  relation_q;

  logic [2:0][4:0] head_source;
  logic [2:0]      head_same;
  logic [2:0]      head_waiting;
  logic [3:0]      head_request;
  logic [7:0]      head_pairs;
  logic [7:0]      head_slice_mask;
  logic [N-1:0]    head_same_warp;
  logic [N-1:0]    head_disjoint;

  logic [N-1:0][N-1:0] older_matrix;
  logic [N-1:0][N-1:0] same_warp_matrix;
  logic [N-1:0][N-1:0] disjoint_matrix;

  logic [N-1:0] ready;
  logic [N-1:0] blocked;
  logic [N-1:0] eligible;
  logic [N-1:0] candidate;

  logic [N-1:0] allocate_held;
  logic [N-1:0] allocate_released;
  logic [N-1:0] allocate;
  logic [N-1:0] valid_held;
  logic [N-1:0] valid_released;

  logic [N-1:0][3:0][2:0] lead;
  logic [N-1:0][2:0]      granted_next;
  logic [N-1:0][2:0]      waiting_kept;
  logic [3:0][N-1:0]      request_kept;
  logic [N-1:0][2:0]      waiting_held;
  logic [N-1:0][2:0]      waiting_released;
  logic [3:0][N-1:0]      request_held;
  logic [3:0][N-1:0]      request_released;
  logic [LINKS-1:0][2:0]  relation_held;
  logic [LINKS-1:0][2:0]  relation_released;

  // head decode
  assign head_source = {head_src2, head_src1, head_src0};
  assign head_same[0] = head_src0 == head_src1;
  assign head_same[1] = head_src0 == head_src2;
  assign head_same[2] = head_src1 == head_src2;

  // a source naming the register of a lower operand takes that operand's read
  assign head_waiting[0] = |head_mask;
  assign head_waiting[1] = |head_mask & !head_same[0];
  assign head_waiting[2] = |head_mask & !head_same[1] & !head_same[2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_request[b] = 1'b0;
      for (int o = 0; o < 3; o++) begin
        head_request[b] = head_request[b] | (head_waiting[o] & (head_source[o][1:0] == 2'(b)));
      end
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
      head_same_warp[c] = warp_q[c] == head_warp;
      head_disjoint[c] = !(|(slice_mask_q[c] & head_slice_mask));
    end
  end

  // pairwise matrices, diagonal zero
  always_comb begin
    for (int j = 0; j < N; j++) begin
      for (int c = 0; c < N; c++) begin
        if (j == c) begin
          older_matrix[j][c] = 1'b0;
          same_warp_matrix[j][c] = 1'b0;
          disjoint_matrix[j][c] = 1'b0;
        end else begin
          older_matrix[j][c] = relation_q[link_index(j, c)][OLDER];
          same_warp_matrix[j][c] = relation_q[link_index(j, c)][SAME_WARP];
          disjoint_matrix[j][c] = relation_q[link_index(j, c)][DISJOINT];
        end
      end
    end
  end

  // dispatch candidate
  always_comb begin
    for (int c = 0; c < N; c++) begin
      ready[c] = valid_q[c] & !(|waiting_q[c]) & !(|granted_q[c]) & !(|landing_q[c]);
      blocked[c] = 1'b0;
      for (int j = 0; j < N; j++) begin
        blocked[c] = blocked[c] | (valid_q[j] & older_matrix[j][c] & same_warp_matrix[j][c]);
      end
    end
    eligible = ready & ~blocked;
    for (int c = 0; c < N; c++) begin
      candidate[c] = eligible[c];
      for (int j = 0; j < N; j++) begin
        candidate[c] = candidate[c] & !(eligible[j] & older_matrix[j][c]);
      end
    end
  end

  // allocation with and without the release, out_free picks one late
  assign allocate_held = head_valid ? lowest_set(~valid_q) : '0;
  assign allocate_released = head_valid ? lowest_set(~valid_q | candidate) : '0;
  assign allocate = out_free ? allocate_released : allocate_held;
  assign valid_held = valid_q | allocate_held;
  assign valid_released = (valid_q & ~candidate) | allocate_released;
  assign pop_held = |allocate_held;
  assign pop_released = |allocate_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else if (out_free) begin
      valid_q <= valid_released;
    end else begin
      valid_q <= valid_held;
    end
  end

  // lowest waiting operand per bank and its entry
  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [2:0] in_bank;
        logic [2:0] entry;
        for (int o = 0; o < 3; o++) begin
          in_bank[o] = waiting_q[c][o] & (source_q[c][o][1:0] == 2'(b));
        end
        lead[c][b][0] = in_bank[0];
        lead[c][b][1] = in_bank[1] & !in_bank[0];
        lead[c][b][2] = in_bank[2] & !in_bank[1] & !in_bank[0];
        entry = '0;
        for (int o = 0; o < 3; o++) begin
          entry = entry | ({3{lead[c][b][o]}} & source_q[c][o][4:2]);
        end
        read_address[28*c+7*b +: 7] = {warp_q[c], entry};
      end
    end
  end

  // grants taken
  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int o = 0; o < 3; o++) begin
        granted_next[c][o] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          granted_next[c][o] = granted_next[c][o] | (grant[N*b+c] & lead[c][b][o]);
        end
      end
    end
    waiting_kept = waiting_q & ~granted_next;
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < N; c++) begin
        request_kept[b][c] = 1'b0;
        for (int o = 0; o < 3; o++) begin
          request_kept[b][c] = request_kept[b][c] | (waiting_kept[c][o] & (source_q[c][o][1:0] == 2'(b)));
        end
      end
    end
  end

  // read state for both allocation choices
  always_comb begin
    for (int c = 0; c < N; c++) begin
      waiting_held[c] = allocate_held[c] ? head_waiting : waiting_kept[c];
      waiting_released[c] = allocate_released[c] ? head_waiting : waiting_kept[c];
      for (int b = 0; b < BANKS; b++) begin
        request_held[b][c] = allocate_held[c] ? head_request[b] : request_kept[b][c];
        request_released[b][c] = allocate_released[c] ? head_request[b] : request_kept[b][c];
      end
    end
  end

  // the packing search has its own copy of the requests to halve their load
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= '0;
      request_q <= '0;
      packing_request_q <= '0;
    end else if (out_free) begin
      waiting_q <= waiting_released;
      request_q <= request_released;
      packing_request_q <= request_released;
    end else begin
      waiting_q <= waiting_held;
      request_q <= request_held;
      packing_request_q <= request_held;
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

  // request fields, loaded through a clock gate so that out_free only reaches its enable
  for (genvar c = 0; c < N; c++) begin : g_collector
    logic            field_clk;
    logic [3:0]      warp;
    logic [2:0][4:0] source;
    logic [15:0]     mask;
    logic [12:0]     tag;
    logic [2:0]      offset;
    logic [7:0]      slices;
    logic [2:0]      same;

    pcrf_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (allocate[c]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      warp <= head_warp;
      source <= head_source;
      mask <= head_mask;
      tag <= head_tag;
      offset <= head_offset;
      slices <= head_slice_mask;
      same <= head_same;
    end

    assign warp_q[c] = warp;
    assign source_q[c] = source;
    assign mask_q[c] = mask;
    assign tag_q[c] = tag;
    assign offset_q[c] = offset;
    assign slice_mask_q[c] = slices;
    assign same_q[c] = same;
  end

  // pairwise relations, both orders stored to halve the load on each flop
  always_comb begin
    for (int j = 0; j < N; j++) begin
      for (int c = 0; c < N; c++) begin
        if (j != c) begin
          relation_held[link_index(j, c)] = relation_q[link_index(j, c)];
          relation_released[link_index(j, c)] = relation_q[link_index(j, c)];
          if (allocate_held[c]) begin
            relation_held[link_index(j, c)] = {1'b1, head_same_warp[j], head_disjoint[j]};
          end else if (allocate_held[j]) begin
            relation_held[link_index(j, c)] = {1'b0, head_same_warp[c], head_disjoint[c]};
          end
          if (allocate_released[c]) begin
            relation_released[link_index(j, c)] = {1'b1, head_same_warp[j], head_disjoint[j]};
          end else if (allocate_released[j]) begin
            relation_released[link_index(j, c)] = {1'b0, head_same_warp[c], head_disjoint[c]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      relation_q <= '0;
    end else if (out_free) begin
      relation_q <= relation_released;
    end else begin
      relation_q <= relation_held;
    end
  end

  // to the arbiter
  assign request = request_q;
  assign packing_request = packing_request_q;
  assign older = older_matrix;
  assign disjoint = disjoint_matrix;
  assign slice_mask = slice_mask_q;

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
  assign disp_sel = candidate;
  assign disp_load = out_free & |candidate;

  always_comb begin
    disp_tag = '0;
    disp_mask = '0;
    disp_offset = '0;
    for (int c = 0; c < N; c++) begin
      disp_tag = disp_tag | ({13{candidate[c]}} & tag_q[c]);
      disp_mask = disp_mask | ({16{candidate[c]}} & mask_q[c]);
      disp_offset = disp_offset | ({3{candidate[c]}} & offset_q[c]);
    end
  end

endmodule
