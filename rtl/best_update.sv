// Best-candidate register of the motion search. The centre candidate loads the
// register alone, one cycle ahead of every other candidate, with its threshold.
// After that each cycle takes the engines whose SADs are valid, in candidate
// order, and the first one strictly below the register and every earlier one
// and not above any later one replaces it, so equal SADs keep the earlier
// candidate.
module best_update #(
  parameter int NUM_ENGINES = 3,
  parameter int TAG_BITS = 8
) (
  input  logic                                 clk,
  input  logic                                 load,
  input  logic [NUM_ENGINES-1:0][13:0]         sad,
  input  logic [NUM_ENGINES-1:0]               sad_valid,
  input  logic [NUM_ENGINES-1:0][TAG_BITS-1:0] sad_tag,
  output logic [13:0]                          best_sad,
  output logic [TAG_BITS-1:0]                  best_tag
);

  // Threshold on the load path
  // The load path is kept apart from the compare path because the threshold
  // is the one place that changes between revisions.
  logic [13:0] threshold;

  assign threshold = sad[0];

  // Pairwise compares
  logic [NUM_ENGINES-1:0] below_best;
  logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] later_below;

  always_comb begin
    later_below = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      below_best[e] = sad_valid[e] & (sad[e] < best_sad);
      for (int f = e + 1; f < NUM_ENGINES; f++) begin
        later_below[e][f] = sad[f] < sad[e];
      end
    end
  end

  // Winner among the engines
  logic [NUM_ENGINES-1:0] wins;
  logic [13:0]            winner_sad;
  logic [TAG_BITS-1:0]    winner_tag;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      wins[e] = below_best[e];
      for (int d = 0; d < e; d++) begin
        if (sad_valid[d] && !later_below[d][e]) begin
          wins[e] = 1'b0;
        end
      end
      for (int f = e + 1; f < NUM_ENGINES; f++) begin
        if (sad_valid[f] && later_below[e][f]) begin
          wins[e] = 1'b0;
        end
      end
    end
    winner_sad = '0;
    winner_tag = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      winner_sad = winner_sad | ({14{wins[e]}} & sad[e]);
      winner_tag = winner_tag | ({TAG_BITS{wins[e]}} & sad_tag[e]);
    end
  end

  // Best register
  always_ff @(posedge clk) begin
    if (load) begin
      best_sad <= threshold;
      best_tag <= sad_tag[0];
    end else if (|wins) begin
      best_sad <= winner_sad;
      best_tag <= winner_tag;
    end
  end

endmodule
