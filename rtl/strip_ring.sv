// Read ring of one 16-pixel group for one or more lines. The group's three
// words are kept side by side, so pair p is simply bits 24p to 24p + 23. A
// word's place is handed out again in the cycle in which the last pair that
// needs it goes, which gives a read five or six pairs of lead. With EARLY, the
// bits of words 0 and 1 that pairs 2 and 5 need are kept aside, so those words
// go one pair sooner and every read has a cycle to spare.
module strip_ring #(
  parameter int ROWS = 1,
  parameter bit EARLY = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,

  // Reads
  output logic               issue_ready,
  output logic [1:0]         issue_slot,
  input  logic               issue,
  input  logic               load,
  input  logic [1:0]         load_slot,
  input  logic [ROWS*64-1:0] load_data,

  // Pairs
  input  logic [2:0]         pair,
  output logic               pair_ready,
  output logic [ROWS*24-1:0] pair_data,
  input  logic               consume
);

  logic [191:0] groups [ROWS];
  logic [2:0]   word_valid;
  logic [2:0]   word_pending;
  logic [2:0]   needed;
  logic [2:0]   freed;

  // Words of each pair, and the word that its last pair frees
  always_comb begin
    case (pair)
      3'd0, 3'd1: needed = 3'b001;
      3'd2: needed = EARLY ? 3'b010 : 3'b011;
      3'd3, 3'd4: needed = 3'b010;
      3'd5: needed = EARLY ? 3'b100 : 3'b110;
      default: needed = 3'b100;
    endcase

    freed = 3'b000;
    if (consume && pair == (EARLY ? 3'd1 : 3'd2)) begin
      freed = 3'b001;
    end
    if (consume && pair == (EARLY ? 3'd4 : 3'd5)) begin
      freed = 3'b010;
    end
    if (consume && pair == 3'd7) begin
      freed = 3'b100;
    end
  end

  assign pair_ready = ((needed & ~word_valid) == 3'd0);

  always_comb begin
    case (issue_slot)
      2'd0: issue_ready = !word_pending[0] & (!word_valid[0] | freed[0]);
      2'd1: issue_ready = !word_pending[1] & (!word_valid[1] | freed[1]);
      default: issue_ready = !word_pending[2] & (!word_valid[2] | freed[2]);
    endcase
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (EARLY) begin : g_early
      logic [15:0] kept;

      always_ff @(posedge clk) begin
        if (consume && pair == 3'd1) begin
          kept <= groups[r][63:48];
        end else if (consume && pair == 3'd4) begin
          kept[7:0] <= groups[r][127:120];
        end
      end

      always_comb begin
        case (pair)
          3'd2: pair_data[24*r +: 24] = {groups[r][71:64], kept};
          3'd5: pair_data[24*r +: 24] = {groups[r][143:128], kept[7:0]};
          default: pair_data[24*r +: 24] = groups[r][24*pair +: 24];
        endcase
      end
    end else begin : g_plain
      assign pair_data[24*r +: 24] = groups[r][24*pair +: 24];
    end
  end

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 3'd0;
      word_pending <= 3'd0;
      issue_slot <= 2'd0;
    end else begin
      if (issue) begin
        issue_slot <= (issue_slot == 2'd2) ? 2'd0 : issue_slot + 2'd1;
      end

      for (int k = 0; k < 3; k++) begin
        if (issue && issue_slot == 2'(k)) begin
          word_pending[k] <= 1'b1;
        end else if (load && load_slot == 2'(k)) begin
          word_pending[k] <= 1'b0;
        end

        if (load && load_slot == 2'(k)) begin
          word_valid[k] <= 1'b1;
        end else if (freed[k]) begin
          word_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Words
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < 3; k++) begin
        if (load && load_slot == 2'(k)) begin
          groups[r][64*k +: 64] <= load_data[64*r +: 64];
        end
      end
    end
  end

endmodule
