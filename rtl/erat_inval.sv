module erat_inval
  import erat_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic head_valid,
  input invalidation_t head,
  output logic pop,
  input logic fabric_reset_pulse,
  input logic [7:0] entry_set [MISS_COUNT],
  output logic page_valid,
  output logic [1:0] page_size,
  output logic [7:0] page_set,
  output logic inval_all,
  output logic [MISS_COUNT-1:0] page_stale
);

  logic command_valid;
  invalidation_t command;

  // one packet a cycle from the crossing
  assign pop = head_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= head_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (head_valid) begin
      command <= head;
    end
  end

  // applied at the edge after the pop
  assign page_valid = command_valid & (command.opcode == FABRIC_OPCODE_PAGE);
  assign page_size = command.page_size;
  assign page_set = command.set;

  // an accepted packet may be lost in a fabric reset, so that reset clears everything
  assign inval_all = (command_valid & (command.opcode == FABRIC_OPCODE_ALL)) | fabric_reset_pulse;

  // stale marks of outstanding misses
  for (genvar i = 0; i < MISS_COUNT; i++) begin : gen_stale
    assign page_stale[i] = inval_all | (page_valid & page_covers(page_size, page_set, entry_set[i]));
  end

endmodule
