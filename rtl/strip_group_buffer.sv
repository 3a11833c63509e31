// Read-ahead buffer of one or more lines: a ring of four words for each line,
// from which the pairs of a 16-pixel group are taken. A word is fetched as
// soon as the word four places before it has been used, which leaves at least
// three cycles of slack at one pair a cycle.
module strip_group_buffer #(
  parameter int ROWS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,

  // Reads
  output logic                 issue_ready,
  output logic [1:0]           issue_slot,
  input  logic                 issue,
  input  logic                 load,
  input  logic [1:0]           load_slot,
  input  logic [ROWS*64-1:0]   load_data,

  // Pairs
  input  logic [2:0]           pair,
  output logic                 pair_ready,
  output logic [ROWS*24-1:0]   pair_data,
  input  logic                 consume
);

  logic [63:0]  words [ROWS][4];
  logic [3:0]   word_valid;
  logic [3:0]   word_pending;
  logic [1:0]   base;
  logic [1:0]   first_word;
  logic [1:0]   first_slot;
  logic [1:0]   second_slot;
  logic [5:0]   shift;
  logic         two_words;
  logic [1:0]   free_slot;
  logic         frees;

  // Pair p starts in word floor(24p / 64) of its group, at bit 24p mod 64.
  always_comb begin
    case (pair)
      3'd0: {first_word, shift} = {2'd0, 6'd0};
      3'd1: {first_word, shift} = {2'd0, 6'd24};
      3'd2: {first_word, shift} = {2'd0, 6'd48};
      3'd3: {first_word, shift} = {2'd1, 6'd8};
      3'd4: {first_word, shift} = {2'd1, 6'd32};
      3'd5: {first_word, shift} = {2'd1, 6'd56};
      3'd6: {first_word, shift} = {2'd2, 6'd16};
      default: {first_word, shift} = {2'd2, 6'd40};
    endcase
  end

  assign two_words = (pair == 3'd2) | (pair == 3'd5);
  assign first_slot = base + first_word;
  assign second_slot = first_slot + 2'd1;
  assign pair_ready = word_valid[first_slot] & (!two_words | word_valid[second_slot]);
  assign issue_ready = !word_valid[issue_slot] & !word_pending[issue_slot];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [127:0] window;
    assign window = {words[r][second_slot], words[r][first_slot]};
    assign pair_data[24*r +: 24] = window[{1'b0, shift} +: 24];
  end

  // The last pair that uses a word frees it.
  assign frees = consume & (two_words | (pair == 3'd7));
  assign free_slot = first_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 4'd0;
      word_pending <= 4'd0;
      base <= 2'd0;
      issue_slot <= 2'd0;
    end else if (clear) begin
      word_valid <= 4'd0;
      word_pending <= 4'd0;
      base <= 2'd0;
      issue_slot <= 2'd0;
    end else begin
      if (issue) begin
        issue_slot <= issue_slot + 2'd1;
      end

      if (consume && pair == 3'd7) begin
        base <= base + 2'd3;
      end

      for (int s = 0; s < 4; s++) begin
        if (issue && issue_slot == 2'(s)) begin
          word_pending[s] <= 1'b1;
        end else if (load && load_slot == 2'(s)) begin
          word_pending[s] <= 1'b0;
        end

        if (load && load_slot == 2'(s)) begin
          word_valid[s] <= 1'b1;
        end else if (frees && free_slot == 2'(s)) begin
          word_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < ROWS; r++) begin
        words[r][load_slot] <= load_data[64*r +: 64];
      end
    end
  end

endmodule
