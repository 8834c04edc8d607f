module pcrf_csr #(
  parameter int NUM_COLLECTORS = pcrf_pkg::NUM_COLLECTORS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_req_async,
  input  logic        hold_write,
  input  logic [7:0]  hold_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hold_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        pack_enable,
  output logic [47:0] offsets,
  input  logic [3:0]  conflict,
  input  logic [3:0]  grant_first,
  input  logic [3:0]  grant_second
);

  logic             request;
  logic [4:0]       wake_q;
  logic             awake;
  logic             access;
  logic             write;
  logic             ack_q;
  logic [31:0]      rdata_q;
  logic [31:0]      read_value;
  logic             pack_enable_q;
  logic [15:0][2:0] offset_q;
  logic [3:0]       conflict_q;
  logic [3:0]       grant_first_q;
  logic [3:0]       grant_second_q;
  logic [3:0]       grant_total;
  logic [2:0]       packed_total;
  logic [3:0][31:0] conflict_count_q;
  logic [31:0]      grant_count_q;
  logic [31:0]      packed_count_q;

  // handshake with the control port
  pcrf_sync u_request_sync (
    .clk      (clk),
    .async_in (core_req_async),
    .sync_out (request)
  );

  // No access starts, and no acknowledge rises, until 16 clk edges after the
  // core reset ends. At power-up the control side's request and held access
  // are random until the control reset has acted, which can be after the
  // core reset ends; by then it has (interface specification, section
  // Minimum lengths).
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_q <= '0;
    end else if (!wake_q[4]) begin
      wake_q <= wake_q + 5'd1;
    end
  end

  assign awake  = wake_q[4] & !reset;
  assign access = request & !ack_q & awake;
  assign write  = access & hold_write;

  // the acknowledge and read data ignore the core reset, so an access in flight completes cleanly
  always_ff @(posedge clk) begin
    ack_q <= request & (ack_q | awake);
  end

  always_ff @(posedge clk) begin
    if (access && !hold_write) begin
      rdata_q <= read_value;
    end
  end

  assign core_ack   = ack_q;
  assign core_rdata = rdata_q;

  // control and offsets
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_enable_q <= 1'b1;
    end else if (write && hold_addr == 8'h00) begin
      pack_enable_q <= hold_wdata[0];
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_warp
    always_ff @(posedge clk) begin
      if (reset) begin
        offset_q[w] <= '0;
      end else if (write && hold_addr == 8'h10 + 8'(w)) begin
        offset_q[w] <= hold_wdata[2:0];
      end
    end
  end

  assign pack_enable = pack_enable_q;
  assign offsets     = offset_q;

  // arbiter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      conflict_q     <= '0;
      grant_first_q  <= '0;
      grant_second_q <= '0;
    end else begin
      conflict_q     <= conflict;
      grant_first_q  <= grant_first;
      grant_second_q <= grant_second;
    end
  end

  always_comb begin
    packed_total = '0;
    for (int b = 0; b < 4; b++) begin
      packed_total = packed_total + 3'(grant_second_q[b]);
    end
    grant_total = 4'(packed_total);
    for (int b = 0; b < 4; b++) begin
      grant_total = grant_total + 4'(grant_first_q[b]);
    end
  end

  // counters, a write clears and wins over a count
  for (genvar b = 0; b < 4; b++) begin : g_conflict
    always_ff @(posedge clk) begin
      if (reset) begin
        conflict_count_q[b] <= '0;
      end else if (write && hold_addr == 8'h20 + 8'(b)) begin
        conflict_count_q[b] <= '0;
      end else if (conflict_q[b]) begin
        conflict_count_q[b] <= conflict_count_q[b] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count_q <= '0;
    end else if (write && hold_addr == 8'h24) begin
      grant_count_q <= '0;
    end else begin
      grant_count_q <= grant_count_q + 32'(grant_total);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packed_count_q <= '0;
    end else if (write && hold_addr == 8'h25) begin
      packed_count_q <= '0;
    end else begin
      packed_count_q <= packed_count_q + 32'(packed_total);
    end
  end

  // read select
  always_comb begin
    read_value = '0;
    case (hold_addr[7:4])
      4'h0: begin
        if (hold_addr[3:0] == 4'h0) begin
          read_value[0] = pack_enable_q;
        end else if (hold_addr[3:0] == 4'h1) begin
          read_value[3:0] = 4'(NUM_COLLECTORS);
        end
      end
      4'h1: begin
        read_value[2:0] = offset_q[hold_addr[3:0]];
      end
      4'h2: begin
        if (hold_addr[3:2] == 2'b00) begin
          read_value = conflict_count_q[hold_addr[1:0]];
        end else if (hold_addr[3:0] == 4'h4) begin
          read_value = grant_count_q;
        end else if (hold_addr[3:0] == 4'h5) begin
          read_value = packed_count_q;
        end
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

endmodule
