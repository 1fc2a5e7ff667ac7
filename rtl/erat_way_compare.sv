module erat_way_compare
  import erat_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic lookup_read,
  input logic [43:0] lookup_tag,
  input logic [7:0] lookup_partition,
  input logic [1:0] lookup_thread,
  input logic [1:0] lookup_valid,
  input logic filter_loaded,
  input segment_t filter,
  input logic fill_read,
  input logic fill_write,
  input logic fill_odd,
  input entry_t fill_entry,
  output logic chip_enable,
  output logic write_enable,
  output way_pair_t write_data,
  input way_pair_t read_data,
  output logic [1:0] hit,
  output logic [1:0] parity_error,
  output translation_t candidate
);

  logic write_odd;
  logic compare_read;
  logic [43:0] compare_tag;
  logic [7:0] compare_partition;
  logic [1:0] compare_thread;
  logic [1:0] compare_valid;
  logic filter_thread_match;
  logic [1:0] hit_next;
  logic [1:0] parity_next;
  translation_t candidate_next;

  // macro port
  assign chip_enable = lookup_read | fill_read | fill_write;
  assign write_enable = fill_write;

  // fill merge, the other way of the pair keeps the word just read
  // the half of the target way is registered here at a+3, so the merge select of the write data is local
  always_ff @(posedge clock) begin
    write_odd <= fill_odd;
  end

  always_comb begin
    write_data = read_data;
    if (write_odd) begin
      write_data.odd_way = fill_entry;
    end else begin
      write_data.even_way = fill_entry;
    end
  end

  // lookup stage beside the macro
  always_ff @(posedge clock) begin
    if (reset) begin
      compare_read <= 1'b0;
    end else begin
      compare_read <= lookup_read;
    end
  end

  always_ff @(posedge clock) begin
    compare_tag <= lookup_tag;
    compare_partition <= lookup_partition;
    compare_thread <= lookup_thread;
    compare_valid <= lookup_valid;
  end

  // a lookup only hits ways of its own thread, so the filter thread is checked against the request
  assign filter_thread_match = filter_loaded & (filter.thread == compare_thread);

  // compare and parity per way
  for (genvar half = 0; half < 2; half++) begin : gen_way
    entry_t entry;
    logic match;
    logic hidden;
    logic parity_bad;

    assign entry = half ? read_data.odd_way : read_data.even_way;
    assign match = (entry.ea_tag == compare_tag) & (entry.partition == compare_partition) & (entry.thread == compare_thread);
    assign hidden = filter_thread_match & (entry.slot == filter.slot);
    assign parity_bad = (tag_parity(entry.ea_tag, entry.partition, entry.thread, entry.slot) ^ entry.tag_parity) | (translation_parity(entry.translation) ^ entry.translation_parity);
    assign hit_next[half] = compare_read & compare_valid[half] & match & ~hidden;
    assign parity_next[half] = compare_read & compare_valid[half] & parity_bad;
  end

  // way select
  assign candidate_next = ({TRANSLATION_BITS{hit_next[0]}} & read_data.even_way.translation) | ({TRANSLATION_BITS{hit_next[1]}} & read_data.odd_way.translation);

  always_ff @(posedge clock) begin
    if (reset) begin
      hit <= 2'b00;
      parity_error <= 2'b00;
    end else begin
      hit <= hit_next;
      parity_error <= parity_next;
    end
  end

  always_ff @(posedge clock) begin
    candidate <= candidate_next;
  end

endmodule
