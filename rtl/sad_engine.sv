// One SAD engine of the motion search. Each cycle it picks a 16-byte row of
// the reference window, takes its absolute differences to one block row and
// adds them into the candidate's running SAD. A candidate is 4 rows (2 in a
// short band), and the SAD leaves with its tag for one cycle after its last row.
module sad_engine #(
  parameter int WINDOW_ROWS = 7,
  parameter int WINDOW_COLUMNS = 35,
  parameter int TAG_BITS = 8
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][7:0] window,
  input  logic [2:0]                                 select_row,
  input  logic [4:0]                                 select_column,
  input  logic                                       row_valid,
  input  logic                                       row_first,
  input  logic                                       row_last,
  input  logic [TAG_BITS-1:0]                        row_tag,
  input  logic [15:0][7:0]                           block_row,
  output logic [13:0]                                sad,
  output logic                                       sad_valid,
  output logic [TAG_BITS-1:0]                        sad_tag
);

  // Engine clock
  logic engine_clk;
  logic engine_busy;
  logic picked_valid;
  logic partial_valid;

  assign engine_busy = row_valid | picked_valid | partial_valid | sad_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(engine_busy),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // Candidate row select
  logic [WINDOW_COLUMNS-1:0][7:0] window_row;
  logic [WINDOW_COLUMNS-1:0][7:0] shifted_row;

  // Row numbers past the window never occur. Folding them onto the last row
  // keeps the read inside the array, so no reading of the RTL sees an unknown.
  logic [2:0] safe_row;

  assign safe_row = (select_row >= 3'(WINDOW_ROWS)) ? 3'(WINDOW_ROWS - 1) : select_row;
  assign window_row = window[safe_row];
  assign shifted_row = window_row >> (8 * select_column);

  logic [15:0][7:0]    picked;
  logic                picked_first;
  logic                picked_last;
  logic [TAG_BITS-1:0] picked_tag;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= row_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    picked <= shifted_row[15:0];
    picked_first <= row_first;
    picked_last <= row_last;
    picked_tag <= row_tag;
  end

  // Absolute differences, summed in fours
  logic [15:0][7:0] difference;
  logic [3:0][9:0]  quad_sum;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (picked[i] > block_row[i]) begin
        difference[i] = picked[i] - block_row[i];
      end else begin
        difference[i] = block_row[i] - picked[i];
      end
    end
    for (int q = 0; q < 4; q++) begin
      quad_sum[q] = 10'(difference[4*q]) + 10'(difference[4*q+1]) + 10'(difference[4*q+2]) + 10'(difference[4*q+3]);
    end
  end

  logic [3:0][9:0]     partial;
  logic                partial_first;
  logic                partial_last;
  logic [TAG_BITS-1:0] partial_tag;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= picked_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    partial <= quad_sum;
    partial_first <= picked_first;
    partial_last <= picked_last;
    partial_tag <= picked_tag;
  end

  // Row sum and candidate accumulation
  logic [11:0] row_sad;
  logic [13:0] running_sad;

  assign row_sad = 12'(partial[0]) + 12'(partial[1]) + 12'(partial[2]) + 12'(partial[3]);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= partial_valid & partial_last;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (partial_valid) begin
      running_sad <= partial_first ? 14'(row_sad) : running_sad + 14'(row_sad);
    end
    sad_tag <= partial_tag;
  end

  assign sad = running_sad;

endmodule
