module pcrf_arbiter #(
  parameter int NUM_COLLECTORS = pcrf_pkg::NUM_COLLECTORS
) (
  input  logic                                     pack_enable,
  input  logic [4*NUM_COLLECTORS-1:0]              request,
  input  logic [4*NUM_COLLECTORS-1:0]              packing_request,
  input  logic [NUM_COLLECTORS*NUM_COLLECTORS-1:0] older,
  input  logic [NUM_COLLECTORS*NUM_COLLECTORS-1:0] disjoint,
  input  logic [8*NUM_COLLECTORS-1:0]              slice_mask,
  input  logic [28*NUM_COLLECTORS-1:0]             read_address,
  output logic [4*NUM_COLLECTORS-1:0]              grant,
  output logic [31:0]                              rd_en,
  output logic [223:0]                             rd_addr,
  output logic [3:0]                               grant_first,
  output logic [3:0]                               grant_second
);

  localparam int N = NUM_COLLECTORS;
  localparam int BANKS = pcrf_pkg::NUM_BANKS;
  localparam int SLICES = pcrf_pkg::NUM_SLICES;

  logic [3:0][N-1:0]         requesting;
  logic [3:0][N-1:0]         packing;
  logic [N-1:0][N-1:0]       older_than;
  logic [N-1:0][N-1:0]       disjoint_with;
  logic [N-1:0][7:0]         slices;
  logic [N-1:0][3:0][6:0]    entry;
  logic [3:0][N-1:0]         first;
  logic [3:0][N-1:0][N-1:0]  second_after;
  logic [3:0][N-1:0]         second;
  logic [7:0][3:0][N-1:0]    owner;

  assign requesting = request;
  assign packing = packing_request;
  assign slices = slice_mask;
  assign entry = read_address;

  // older_than[c][j]: j is older than c
  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int j = 0; j < N; j++) begin
        older_than[c][j] = older[N*j+c];
        disjoint_with[c][j] = disjoint[N*j+c];
      end
    end
  end

  // first grant, oldest requester
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < N; c++) begin
        first[b][c] = requesting[b][c] & !(|(requesting[b] & older_than[c]));
      end
    end
  end

  // second grant for every possible first winner, computed beside the first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < N; j++) begin
        for (int c = 0; c < N; c++) begin
          second_after[b][j][c] = pack_enable & packing[b][c] & disjoint_with[j][c] & !(|(packing[b] & disjoint_with[j] & older_than[c]));
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < N; c++) begin
        second[b][c] = 1'b0;
        for (int j = 0; j < N; j++) begin
          second[b][c] = second[b][c] | (first[b][j] & second_after[b][j][c]);
        end
      end
    end
  end

  assign grant = first | second;

  // macro pins, the two winners of a bank own disjoint slices
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [6:0] address;
        address = '0;
        for (int c = 0; c < N; c++) begin
          owner[s][b][c] = (first[b][c] & slices[c][s]) | (second[b][c] & slices[c][s]);
          address = address | ({7{owner[s][b][c]}} & entry[c][b]);
        end
        rd_en[4*s+b] = |owner[s][b];
        rd_addr[28*s+7*b +: 7] = address;
      end
    end
  end

  // counter pulses
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_first[b] = |requesting[b];
      grant_second[b] = |second[b];
    end
  end

endmodule
