module erat_replacement
  import erat_pkg::*;
#(
  parameter int WAYS = 8
) (
  input logic clock,
  input logic reset,
  input logic [1:0] mode,
  input logic [3:0] leader,
  input logic [WAYS-2:0] fill_tree,
  output logic [2:0] victim,
  input logic [2:0] hit0_way,
  input logic [2:0] hit1_way,
  input logic fill_write,
  input logic [3:0] fill_set_low,
  input logic [2:0] fill_way,
  output logic [WAYS-2:0] hit0_mask,
  output logic [WAYS-2:0] hit0_value,
  output logic [WAYS-2:0] hit1_mask,
  output logic [WAYS-2:0] hit1_value,
  output logic [WAYS-2:0] fill_mask,
  output logic [WAYS-2:0] fill_value,
  output logic [9:0] selector
);

  localparam int TREE_BITS = WAYS - 1;

  // stored bit i holds tree bit tree_position(i), and six ways drop p[2] and p[6]
  function automatic int tree_position(input int index);
    if (WAYS == 8 || index < 2) begin
      return index;
    end
    return index + 1;
  endfunction

  function automatic logic [TREE_BITS-1:0] compress(input logic [6:0] tree);
    logic [TREE_BITS-1:0] stored;
    for (int i = 0; i < TREE_BITS; i++) begin
      stored[i] = tree[tree_position(i)];
    end
    return stored;
  endfunction

  function automatic logic [6:0] expand(input logic [TREE_BITS-1:0] stored);
    logic [6:0] tree;
    tree = 7'b0;
    for (int i = 0; i < TREE_BITS; i++) begin
      tree[tree_position(i)] = stored[i];
    end
    return tree;
  endfunction

  function automatic logic [6:0] path_mask(input logic [1:0] branch);
    logic [6:0] mask;
    mask[0] = 1'b1;
    mask[1] = ~branch[1];
    mask[2] = branch[1] & (WAYS == 8);
    mask[3] = ~branch[1] & ~branch[0];
    mask[4] = ~branch[1] & branch[0];
    mask[5] = branch[1] & ~branch[0];
    mask[6] = branch[1] & branch[0];
    return mask;
  endfunction

  // every bit on the path pointing to the way
  function automatic logic [6:0] path_toward(input logic [2:0] way);
    return {way[0], way[0], way[0], way[0], way[1], way[1], way[2]};
  endfunction

  logic [6:0] tree;
  logic [6:0] fill_path;
  logic [6:0] fill_toward;
  logic lru_leader;
  logic bimodal_leader;
  logic dueling;
  logic bimodal;
  logic insert_mru;
  logic [4:0] bimodal_count;

  // victim
  assign tree = expand(fill_tree);

  always_comb begin
    if (!tree[0]) begin
      victim = {2'b00, tree[3]};
      if (tree[1]) begin
        victim = {2'b01, tree[4]};
      end
    end else if (WAYS == 8 && tree[2]) begin
      victim = {2'b11, tree[6]};
    end else begin
      victim = {2'b10, tree[5]};
    end
  end

  // hits make their way most recently used
  assign hit0_mask = compress(path_mask(hit0_way[2:1]));
  assign hit0_value = compress(~path_toward(hit0_way) & path_mask(hit0_way[2:1]));
  assign hit1_mask = compress(path_mask(hit1_way[2:1]));
  assign hit1_value = compress(~path_toward(hit1_way) & path_mask(hit1_way[2:1]));

  // insertion policy
  assign lru_leader = fill_set_low == leader;
  assign bimodal_leader = fill_set_low == (leader ^ 4'd8);
  assign dueling = mode != MODE_LRU && mode != MODE_BIMODAL;

  always_comb begin
    case (mode)
      MODE_LRU: bimodal = 1'b0;
      MODE_BIMODAL: bimodal = 1'b1;
      default: bimodal = bimodal_leader | (~lru_leader & selector[9]);
    endcase
  end

  assign insert_mru = ~bimodal | (bimodal_count == 5'd0);
  assign fill_path = path_mask(fill_way[2:1]);
  assign fill_toward = insert_mru ? ~path_toward(fill_way) : path_toward(fill_way);
  assign fill_mask = compress(fill_path);
  assign fill_value = compress(fill_toward & fill_path);

  // dueling selector and bimodal counter
  always_ff @(posedge clock) begin
    if (reset) begin
      selector <= 10'd511;
      bimodal_count <= 5'd0;
    end else if (fill_write) begin
      if (bimodal) begin
        bimodal_count <= bimodal_count + 5'd1;
      end
      if (dueling && lru_leader && selector != 10'd1023) begin
        selector <= selector + 10'd1;
      end
      if (dueling && bimodal_leader && selector != 10'd0) begin
        selector <= selector - 10'd1;
      end
    end
  end

endmodule
