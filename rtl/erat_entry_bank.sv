module erat_entry_bank
  import erat_pkg::*;
#(
  parameter int WAYS = 8
) (
  input logic clock,
  input logic reset,
  input logic request_valid,
  input page_t request_page,
  input logic [WAYS-1:0] valid_row,
  input logic filter_loaded,
  input segment_t filter,
  input logic fill_read_next,
  input logic [7:0] fill_set,
  input logic [WAYS/2-1:0] fill_write,
  input logic fill_odd,
  input entry_t fill_entry,
  output logic [WAYS-1:0] way_hit,
  output logic [WAYS-1:0] way_parity_error,
  output translation_t [WAYS/2-1:0] candidate
);

  logic [7:0] read_address;
  logic lookup_read;
  logic fill_read;
  logic [43:0] lookup_tag;
  logic [7:0] lookup_partition;
  logic [1:0] lookup_thread;

  // index and tag beside the macros
  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_read <= 1'b0;
      fill_read <= 1'b0;
    end else begin
      lookup_read <= request_valid;
      fill_read <= fill_read_next;
    end
  end

  // the two edges after a fill is accepted carry no request, and the fill reads and writes its set then
  always_ff @(posedge clock) begin
    if (request_valid) begin
      read_address <= request_page.ea[7:0];
    end else begin
      read_address <= fill_set;
    end
    lookup_tag <= request_page.ea[51:8];
    lookup_partition <= request_page.partition;
    lookup_thread <= request_page.thread;
  end

  // macros and their compare slices
  for (genvar k = 0; k < WAYS / 2; k++) begin : gen_pair
    logic chip_enable;
    logic write_enable;
    way_pair_t write_data;
    way_pair_t read_data;

    erat_sram_256x256 u_sram (
      .clock(clock),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .address(read_address),
      .write_data(write_data),
      .read_data(read_data)
    );

    erat_way_compare u_compare (
      .clock(clock),
      .reset(reset),
      .lookup_read(lookup_read),
      .lookup_tag(lookup_tag),
      .lookup_partition(lookup_partition),
      .lookup_thread(lookup_thread),
      .lookup_valid(valid_row[2*k+1:2*k]),
      .filter_loaded(filter_loaded),
      .filter(filter),
      .fill_read(fill_read),
      .fill_write(fill_write[k]),
      .fill_odd(fill_odd),
      .fill_entry(fill_entry),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .write_data(write_data),
      .read_data(read_data),
      .hit(way_hit[2*k+1:2*k]),
      .parity_error(way_parity_error[2*k+1:2*k]),
      .candidate(candidate[k])
    );
  end

endmodule
