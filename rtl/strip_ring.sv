// Read ring of one 16-pixel group for one or more lines: slot k holds word k of
// the group. Pairs 2 and 5 straddle two words, so the 16 or 8 bits that they
// need of the earlier word are kept aside, and each slot is refilled as soon
// as pair 1, 4 or 7 has gone. A read then has six pairs of lead for word 0 and
// five for words 1 and 2, against four cycles from request to ring.
module strip_ring #(
  parameter int ROWS = 1,
  parameter bit BYPASS = 1'b0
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

  logic [63:0] words [ROWS][3];
  logic [15:0] carry [ROWS];
  logic [2:0]  word_valid;
  logic [2:0]  word_pending;
  logic [1:0]  slot;
  logic        landing;
  logic        frees;

  always_comb begin
    case (pair)
      3'd0, 3'd1: slot = 2'd0;
      3'd2, 3'd3, 3'd4: slot = 2'd1;
      default: slot = 2'd2;
    endcase
  end

  assign landing = BYPASS & load & (load_slot == slot);
  always_comb begin
    case (slot)
      2'd0: pair_ready = word_valid[0] | landing;
      2'd1: pair_ready = word_valid[1] | landing;
      default: pair_ready = word_valid[2] | landing;
    endcase
  end
  always_comb begin
    case (issue_slot)
      2'd0: issue_ready = !word_valid[0] & !word_pending[0];
      2'd1: issue_ready = !word_valid[1] & !word_pending[1];
      default: issue_ready = !word_valid[2] & !word_pending[2];
    endcase
  end
  assign frees = consume & ((pair == 3'd1) | (pair == 3'd4) | (pair == 3'd7));

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [63:0] word;
    logic [63:0] held;

    always_comb begin
      case (slot)
        2'd0: held = words[r][0];
        2'd1: held = words[r][1];
        default: held = words[r][2];
      endcase
    end

    assign word = landing ? load_data[64*r +: 64] : held;

    always_comb begin
      case (pair)
        3'd0: pair_data[24*r +: 24] = word[23:0];
        3'd1: pair_data[24*r +: 24] = word[47:24];
        3'd2: pair_data[24*r +: 24] = {word[7:0], carry[r]};
        3'd3: pair_data[24*r +: 24] = word[31:8];
        3'd4: pair_data[24*r +: 24] = word[55:32];
        3'd5: pair_data[24*r +: 24] = {word[15:0], carry[r][7:0]};
        3'd6: pair_data[24*r +: 24] = word[39:16];
        default: pair_data[24*r +: 24] = word[63:40];
      endcase
    end

    // Carried bits
    always_ff @(posedge clk) begin
      if (consume && pair == 3'd1) begin
        carry[r] <= word[63:48];
      end else if (consume && pair == 3'd4) begin
        carry[r][7:0] <= word[63:56];
      end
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

        if (frees && slot == 2'(k)) begin
          word_valid[k] <= 1'b0;
        end else if (load && load_slot == 2'(k)) begin
          word_valid[k] <= 1'b1;
        end
      end
    end
  end

  // Words
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < 3; k++) begin
        if (load && load_slot == 2'(k)) begin
          words[r][k] <= load_data[64*r +: 64];
        end
      end
    end
  end

endmodule
