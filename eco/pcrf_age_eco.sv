module pcrf_age_eco #(
  parameter int NUM_COLLECTORS = 8
) (
  input  logic                                         clk,
  input  logic                                         reset_qn,
  input  logic                                         request_sync_qn,
  input  logic                                         ack_qn,
  input  logic                                         wake_qn,
  input  logic                                         hold_write_qn,
  input  logic [7:0]                                   hold_addr_qn,
  input  logic [2:0]                                   hold_wdata_qn,
  input  logic [4*NUM_COLLECTORS-1:0]                  request_qn,
  input  logic [3*NUM_COLLECTORS-1:0]                  granted_d,
  input  logic [NUM_COLLECTORS*(NUM_COLLECTORS-1)-1:0] older_d,
  input  logic [2:0]                                   rdata_d,
  output logic [NUM_COLLECTORS*(NUM_COLLECTORS-1)-1:0] older_out,
  output logic [2:0]                                   rdata_out
);

  localparam int N = NUM_COLLECTORS;
  localparam int BANKS = 4;

  // ordered pair of two different collectors
  function automatic int link_index(int row, int column);
    return row * (N - 1) + (column < row ? column : column - 1);
  endfunction

  logic              reset;
  logic              request;
  logic              ack;
  logic              awake;
  logic              hold_write;
  logic [7:0]        hold_addr;
  logic [2:0]        hold_wdata;
  logic [3:0][N-1:0] request_q;
  logic              access;
  logic              limit_write;
  logic              limit_read;
  logic [2:0]        age_limit_q;
  logic [N-1:0][2:0] age_q;
  logic [N-1:0][2:0] age_next;
  logic [N-1:0]      waits;
  logic [N-1:0]      granted;
  logic [N-1:0]      urgent;

  // register outputs arrive inverted
  // the reset synchroniser stores rst_n, so its inverted output is the active-high reset
  assign reset = reset_qn;
  assign request = !request_sync_qn;
  assign ack = !ack_qn;
  assign awake = !wake_qn & !reset;
  assign hold_write = !hold_write_qn;
  assign hold_addr = ~hold_addr_qn;
  assign hold_wdata = ~hold_wdata_qn;
  assign request_q = ~request_qn;

  // age limit register
  assign access = request & !ack & awake;
  assign limit_write = access & hold_write & (hold_addr == 8'h02);
  assign limit_read = access & !hold_write & (hold_addr == 8'h02);

  always_ff @(posedge clk) begin
    if (reset) begin
      age_limit_q <= 3'd4;
    end else if (limit_write) begin
      age_limit_q <= hold_wdata;
    end
  end

  // the existing read select gives 0 at this address, so the limit is ored in
  assign rdata_out = rdata_d | ({3{limit_read}} & age_limit_q);

  // age count, counted in every cycle in which one of the request's reads
  // waits, whether or not another is granted
  always_comb begin
    for (int c = 0; c < N; c++) begin
      waits[c] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        waits[c] = waits[c] | request_q[b][c];
      end
      granted[c] = |granted_d[3*c +: 3];
      urgent[c] = !reset && age_limit_q != 3'd0 && waits[c] && !granted[c] && age_q[c] >= age_limit_q - 3'd1;
      if (!waits[c]) begin
        age_next[c] = 3'd0;
      end else if (age_q[c] == 3'd7) begin
        age_next[c] = 3'd7;
      end else begin
        age_next[c] = age_q[c] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_q <= '0;
    end else begin
      age_q <= age_next;
    end
  end

  // urgent requests move ahead of the others
  // urgent is held off in reset, as older_d already carries the reset value
  always_comb begin
    for (int j = 0; j < N; j++) begin
      for (int c = 0; c < N; c++) begin
        if (j != c) begin
          if (urgent[j] && !urgent[c]) begin
            older_out[link_index(j, c)] = 1'b1;
          end else if (urgent[c] && !urgent[j]) begin
            older_out[link_index(j, c)] = 1'b0;
          end else begin
            older_out[link_index(j, c)] = older_d[link_index(j, c)];
          end
        end
      end
    end
  end

endmodule
