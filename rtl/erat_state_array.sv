module erat_state_array
  import erat_pkg::*;
#(
  parameter int WAYS = 8
) (
  input logic clock,
  input logic reset,
  input logic scan_enable,
  input logic [7:0] lookup0_set,
  input logic [7:0] lookup1_set,
  output logic [WAYS-1:0] lookup0_valid,
  output logic [WAYS-1:0] lookup1_valid,
  input logic [7:0] fill_set,
  output logic [2:0] target_way,
  input logic fill_write,
  input logic [2:0] fill_way,
  input logic [7:0] update0_set,
  input logic hit0_valid,
  input logic [2:0] hit0_way,
  input logic parity0_valid,
  input logic [7:0] update1_set,
  input logic hit1_valid,
  input logic [2:0] hit1_way,
  input logic parity1_valid,
  input logic sweep_clear,
  input logic [7:0] sweep_set,
  input logic [WAYS-1:0] sweep_mask,
  input logic page_valid,
  input logic [1:0] page_size,
  input logic [7:0] page_set,
  input logic inval_all,
  input logic [1:0] mode,
  input logic [3:0] leader,
  output logic [9:0] selector
);

  localparam int TREE_BITS = WAYS - 1;

  logic [WAYS-1:0] valid_array [SET_COUNT];
  logic [TREE_BITS-1:0] tree_array [SET_COUNT];
  logic [WAYS-1:0] fill_row;
  logic [TREE_BITS-1:0] fill_tree;
  logic [2:0] victim;
  logic [WAYS-1:0] fill_select;
  logic [TREE_BITS-1:0] hit0_mask;
  logic [TREE_BITS-1:0] hit0_value;
  logic [TREE_BITS-1:0] hit1_mask;
  logic [TREE_BITS-1:0] hit1_value;
  logic [TREE_BITS-1:0] fill_mask;
  logic [TREE_BITS-1:0] fill_value;
  logic [15:0] fill_upper;
  logic [15:0] fill_lower;
  logic [15:0] port0_upper;
  logic [15:0] port0_lower;
  logic [15:0] port1_upper;
  logic [15:0] port1_lower;
  logic [15:0] sweep_upper;
  logic [15:0] sweep_lower;
  logic [15:0] page_upper;
  logic [15:0] page_lower;

  function automatic logic [15:0] decode(input logic [3:0] value);
    logic [15:0] select;
    for (int i = 0; i < 16; i++) begin
      select[i] = value == 4'(i);
    end
    return select;
  endfunction

  // pseudo-lru update, victim and insertion policy
  erat_replacement #(
    .WAYS(WAYS)
  ) u_replacement (
    .clock(clock),
    .reset(reset),
    .mode(mode),
    .leader(leader),
    .fill_tree(fill_tree),
    .victim(victim),
    .hit0_way(hit0_way),
    .hit1_way(hit1_way),
    .fill_write(fill_write),
    .fill_set_low(fill_set[3:0]),
    .fill_way(fill_way),
    .hit0_mask(hit0_mask),
    .hit0_value(hit0_value),
    .hit1_mask(hit1_mask),
    .hit1_value(hit1_value),
    .fill_mask(fill_mask),
    .fill_value(fill_value),
    .selector(selector)
  );

  // lookup read ports
  always_ff @(posedge clock) begin
    lookup0_valid <= valid_array[lookup0_set];
    lookup1_valid <= valid_array[lookup1_set];
  end

  // fill read port, registered at a+2 from the state after a+1, then the lowest invalid way else the victim
  always_ff @(posedge clock) begin
    fill_row <= valid_array[fill_set];
    fill_tree <= tree_array[fill_set];
  end

  always_comb begin
    target_way = victim;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!fill_row[w]) begin
        target_way = 3'(w);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_select[w] = fill_way == 3'(w);
    end
  end

  // set decoders, split by nibble so that every set shares them
  assign fill_upper = decode(fill_set[7:4]) & {16{fill_write}};
  assign fill_lower = decode(fill_set[3:0]);
  assign port0_upper = decode(update0_set[7:4]);
  assign port0_lower = decode(update0_set[3:0]);
  assign port1_upper = decode(update1_set[7:4]);
  assign port1_lower = decode(update1_set[3:0]);
  assign sweep_upper = decode(sweep_set[7:4]) & {16{sweep_clear}};
  assign sweep_lower = decode(sweep_set[3:0]);
  assign page_upper = decode(page_set[7:4]) | {16{page_size[1]}};
  assign page_lower = decode(page_set[3:0]) | {16{page_size != PAGE_4K}};

  // one set each, a clear wins over the fill's set
  for (genvar s = 0; s < SET_COUNT; s++) begin : gen_set
    logic fill_here;
    logic port0_here;
    logic port1_here;
    logic sweep_here;
    logic clear_here;
    logic [WAYS-1:0] valid_clear;
    logic [WAYS-1:0] valid_next;
    logic valid_enable;
    logic valid_clock;
    logic [WAYS-1:0] valid;
    logic [TREE_BITS-1:0] tree_next;
    logic tree_enable;
    logic tree_clock;
    logic [TREE_BITS-1:0] tree;

    assign fill_here = fill_upper[s/16] & fill_lower[s%16];
    assign port0_here = port0_upper[s/16] & port0_lower[s%16];
    assign port1_here = port1_upper[s/16] & port1_lower[s%16];
    assign sweep_here = sweep_upper[s/16] & sweep_lower[s%16];
    assign clear_here = reset | inval_all | (page_valid & page_upper[s/16] & page_lower[s%16]);

    // valid bits, a parity error clears its whole set so that the refill is the only copy of the page
    assign valid_clear = {WAYS{clear_here | (parity0_valid & port0_here) | (parity1_valid & port1_here)}} | ({WAYS{sweep_here}} & sweep_mask);
    assign valid_next = (valid | ({WAYS{fill_here}} & fill_select)) & ~valid_clear;
    assign valid_enable = clear_here | (parity0_valid & port0_here) | (parity1_valid & port1_here) | sweep_here | fill_here;

    erat_clock_gate u_valid_gate (
      .clock(clock),
      .enable(valid_enable),
      .test_enable(scan_enable),
      .gated_clock(valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      valid <= valid_next;
    end

    // replacement bits, port 0 then port 1 then the fill
    always_comb begin
      tree_next = tree;
      if (hit0_valid && port0_here) begin
        tree_next = (tree_next & ~hit0_mask) | hit0_value;
      end
      if (hit1_valid && port1_here) begin
        tree_next = (tree_next & ~hit1_mask) | hit1_value;
      end
      if (fill_here) begin
        tree_next = (tree_next & ~fill_mask) | fill_value;
      end
      if (reset) begin
        tree_next = '0;
      end
    end

    assign tree_enable = reset | (hit0_valid & port0_here) | (hit1_valid & port1_here) | fill_here;

    erat_clock_gate u_tree_gate (
      .clock(clock),
      .enable(tree_enable),
      .test_enable(scan_enable),
      .gated_clock(tree_clock)
    );

    always_ff @(posedge tree_clock) begin
      tree <= tree_next;
    end

    assign valid_array[s] = valid;
    assign tree_array[s] = tree;
  end

endmodule
