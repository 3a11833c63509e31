// A word may be read once its line holds the slot and the word has been written.
module strip_word_ready (
  input  logic [4:0]  line,
  input  logic [8:0]  word,
  input  logic [15:0] slot_written,
  input  logic [15:0] slot_epoch,
  input  logic [4:0]  writing_line,
  input  logic [8:0]  writing_words,
  output logic        ready
);

  // The line number carries one bit above the slot, which tells this line from the slot's last one.
  assign ready = (slot_epoch[line[3:0]] == line[4]) & (slot_written[line[3:0]] | ((line == writing_line) & (word < writing_words)));

endmodule
