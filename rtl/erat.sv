module erat
  import erat_pkg::*;
#(
  parameter int WAYS = 6
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic fabric_clk,
  input logic fabric_rst_n,
  input logic lookup0_req_valid,
  output logic lookup0_req_ready,
  input logic [75:0] lookup0_req_data,
  output logic lookup0_rsp_valid,
  output logic [55:0] lookup0_rsp_data,
  input logic lookup1_req_valid,
  output logic lookup1_req_ready,
  input logic [75:0] lookup1_req_data,
  output logic lookup1_rsp_valid,
  output logic [55:0] lookup1_rsp_data,
  input logic segment_inval_valid,
  output logic segment_inval_ready,
  input logic [7:0] segment_inval_data,
  output logic segment_inval_done,
  input logic walk_fill_valid,
  output logic walk_fill_ready,
  input logic [159:0] walk_fill_data,
  output logic walk_miss_valid,
  input logic walk_miss_ready,
  output logic [79:0] walk_miss_data,
  input logic fabric_inval_valid,
  output logic fabric_inval_ready,
  input logic [71:0] fabric_inval_data,
  input logic scan_enable,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_reset;
  logic fabric_reset;

  logic lookup_stall;
  logic request0_valid;
  logic request1_valid;
  page_t request0;
  page_t request1;
  logic [WAYS-1:0] valid_row0;
  logic [WAYS-1:0] valid_row1;
  logic [WAYS-1:0] way_hit0;
  logic [WAYS-1:0] way_hit1;
  logic [WAYS-1:0] way_parity_error0;
  logic [WAYS-1:0] way_parity_error1;
  translation_t [WAYS/2-1:0] candidate0;
  translation_t [WAYS/2-1:0] candidate1;
  logic miss0_valid;
  logic miss1_valid;
  page_t miss0_page;
  page_t miss1_page;
  logic [1:0] miss0_access;
  logic [1:0] miss1_access;
  logic [7:0] update0_set;
  logic [7:0] update1_set;
  logic hit0_valid;
  logic hit1_valid;
  logic [2:0] hit0_way;
  logic [2:0] hit1_way;
  logic parity0_valid;
  logic parity1_valid;

  logic [MISS_COUNT-1:0] miss_in_use;
  logic [MISS_COUNT-1:0] miss_stale;
  logic [7:0] miss_set [MISS_COUNT];
  logic [MISS_COUNT-1:0] page_stale;
  logic release_valid;
  logic [1:0] release_id;
  logic release_hold;
  logic reply_valid;
  logic [7:0] reply_number;
  logic [15:0] reply_value;
  logic reply_taken;

  logic config_write;
  logic config_read;
  logic [7:0] config_number;
  logic [3:0] config_value;
  logic [1:0] mode;
  logic [3:0] leader;
  logic [9:0] selector;

  logic [7:0] fill_set;
  logic [2:0] target_way;
  logic fill_write;
  logic [2:0] fill_way;
  logic fill_read_next;
  logic [WAYS/2-1:0] fill_write_pair;
  logic fill_odd;
  entry_t fill_entry;

  logic filter_loaded;
  segment_t filter;
  logic segment_accept;
  logic backtag_busy;
  logic sweep_read;
  logic [7:0] sweep_set;
  logic sweep_clear;
  logic [7:0] clear_set;
  logic [WAYS-1:0] clear_mask;
  logic backtag_chip_enable;
  logic backtag_write_enable;
  logic [7:0] backtag_address;
  logic [63:0] backtag_write_data;
  logic [63:0] backtag_read_data;

  logic head_valid;
  invalidation_t head;
  logic pop;
  logic fabric_reset_pulse;
  logic page_valid;
  logic [1:0] page_size;
  logic [7:0] page_set;
  logic inval_all;

  // resets
  erat_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .reset(core_reset)
  );

  erat_reset_sync u_fabric_reset (
    .clock(fabric_clk),
    .reset_n(fabric_rst_n),
    .reset(fabric_reset)
  );

  // lookup ports
  erat_lookup_port #(
    .WAYS(WAYS)
  ) u_port0 (
    .clock(core_clk),
    .reset(core_reset),
    .req_valid(lookup0_req_valid),
    .req_ready(lookup0_req_ready),
    .req_data(lookup0_req_data),
    .rsp_valid(lookup0_rsp_valid),
    .rsp_data(lookup0_rsp_data),
    .lookup_stall(lookup_stall),
    .request_valid(request0_valid),
    .request_page(request0),
    .way_hit(way_hit0),
    .way_parity_error(way_parity_error0),
    .candidate(candidate0),
    .miss_valid(miss0_valid),
    .result_page(miss0_page),
    .result_access(miss0_access),
    .update_set(update0_set),
    .hit_valid(hit0_valid),
    .hit_way(hit0_way),
    .parity_valid(parity0_valid)
  );

  erat_lookup_port #(
    .WAYS(WAYS)
  ) u_port1 (
    .clock(core_clk),
    .reset(core_reset),
    .req_valid(lookup1_req_valid),
    .req_ready(lookup1_req_ready),
    .req_data(lookup1_req_data),
    .rsp_valid(lookup1_rsp_valid),
    .rsp_data(lookup1_rsp_data),
    .lookup_stall(lookup_stall),
    .request_valid(request1_valid),
    .request_page(request1),
    .way_hit(way_hit1),
    .way_parity_error(way_parity_error1),
    .candidate(candidate1),
    .miss_valid(miss1_valid),
    .result_page(miss1_page),
    .result_access(miss1_access),
    .update_set(update1_set),
    .hit_valid(hit1_valid),
    .hit_way(hit1_way),
    .parity_valid(parity1_valid)
  );

  // entry array copies, one per port
  erat_entry_bank #(
    .WAYS(WAYS)
  ) u_bank0 (
    .clock(core_clk),
    .reset(core_reset),
    .request_valid(request0_valid),
    .request_page(request0),
    .valid_row(valid_row0),
    .filter_loaded(filter_loaded),
    .filter(filter),
    .fill_read_next(fill_read_next),
    .fill_set(fill_set),
    .fill_write(fill_write_pair),
    .fill_odd(fill_odd),
    .fill_entry(fill_entry),
    .way_hit(way_hit0),
    .way_parity_error(way_parity_error0),
    .candidate(candidate0)
  );

  erat_entry_bank #(
    .WAYS(WAYS)
  ) u_bank1 (
    .clock(core_clk),
    .reset(core_reset),
    .request_valid(request1_valid),
    .request_page(request1),
    .valid_row(valid_row1),
    .filter_loaded(filter_loaded),
    .filter(filter),
    .fill_read_next(fill_read_next),
    .fill_set(fill_set),
    .fill_write(fill_write_pair),
    .fill_odd(fill_odd),
    .fill_entry(fill_entry),
    .way_hit(way_hit1),
    .way_parity_error(way_parity_error1),
    .candidate(candidate1)
  );

  // valid and replacement state
  erat_state_array #(
    .WAYS(WAYS)
  ) u_state (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .lookup0_set(request0.ea[7:0]),
    .lookup1_set(request1.ea[7:0]),
    .lookup0_valid(valid_row0),
    .lookup1_valid(valid_row1),
    .fill_set(fill_set),
    .target_way(target_way),
    .fill_write(fill_write),
    .fill_way(fill_way),
    .update0_set(update0_set),
    .hit0_valid(hit0_valid),
    .hit0_way(hit0_way),
    .parity0_valid(parity0_valid),
    .update1_set(update1_set),
    .hit1_valid(hit1_valid),
    .hit1_way(hit1_way),
    .parity1_valid(parity1_valid),
    .sweep_clear(sweep_clear),
    .sweep_set(clear_set),
    .sweep_mask(clear_mask),
    .page_valid(page_valid),
    .page_size(page_size),
    .page_set(page_set),
    .inval_all(inval_all),
    .mode(mode),
    .leader(leader),
    .selector(selector)
  );

  // fills from the table walker
  erat_fill #(
    .WAYS(WAYS)
  ) u_fill (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready),
    .walk_fill_data(walk_fill_data),
    .lookup_stall(lookup_stall),
    .miss_in_use(miss_in_use),
    .miss_stale(miss_stale),
    .release_valid(release_valid),
    .release_id(release_id),
    .release_hold(release_hold),
    .config_write(config_write),
    .config_read(config_read),
    .config_number(config_number),
    .config_value(config_value),
    .fill_set(fill_set),
    .target_way(target_way),
    .fill_write(fill_write),
    .fill_way(fill_way),
    .fill_read_next(fill_read_next),
    .fill_write_pair(fill_write_pair),
    .fill_odd(fill_odd),
    .fill_entry(fill_entry),
    .filter_loaded(filter_loaded),
    .filter(filter),
    .segment_accept(segment_accept),
    .page_valid(page_valid),
    .page_size(page_size),
    .page_set(page_set),
    .inval_all(inval_all),
    .backtag_busy(backtag_busy),
    .sweep_read(sweep_read),
    .sweep_set(sweep_set),
    .backtag_chip_enable(backtag_chip_enable),
    .backtag_write_enable(backtag_write_enable),
    .backtag_address(backtag_address),
    .backtag_write_data(backtag_write_data),
    .backtag_read_data(backtag_read_data)
  );

  erat_sram_256x64 u_backtag (
    .clock(core_clk),
    .chip_enable(backtag_chip_enable),
    .write_enable(backtag_write_enable),
    .address(backtag_address),
    .write_data(backtag_write_data),
    .read_data(backtag_read_data)
  );

  // misses to the table walker
  erat_miss_tracker u_miss (
    .clock(core_clk),
    .reset(core_reset),
    .miss0_valid(miss0_valid),
    .miss0_page(miss0_page),
    .miss0_access(miss0_access),
    .miss1_valid(miss1_valid),
    .miss1_page(miss1_page),
    .miss1_access(miss1_access),
    .page_stale(page_stale),
    .segment_accept(segment_accept),
    .segment_thread(filter.thread),
    .release_valid(release_valid),
    .release_id(release_id),
    .release_hold(release_hold),
    .in_use(miss_in_use),
    .stale_now(miss_stale),
    .entry_set(miss_set),
    .reply_valid(reply_valid),
    .reply_number(reply_number),
    .reply_value(reply_value),
    .reply_taken(reply_taken),
    .walk_miss_valid(walk_miss_valid),
    .walk_miss_data(walk_miss_data),
    .walk_miss_ready(walk_miss_ready)
  );

  // segment invalidation
  erat_sweep #(
    .WAYS(WAYS)
  ) u_sweep (
    .clock(core_clk),
    .reset(core_reset),
    .segment_inval_valid(segment_inval_valid),
    .segment_inval_ready(segment_inval_ready),
    .segment_inval_data(segment_inval_data),
    .segment_inval_done(segment_inval_done),
    .filter_loaded(filter_loaded),
    .filter(filter),
    .segment_accept(segment_accept),
    .backtag_busy(backtag_busy),
    .sweep_read(sweep_read),
    .sweep_set(sweep_set),
    .backtag_read_data(backtag_read_data),
    .sweep_clear(sweep_clear),
    .clear_set(clear_set),
    .clear_mask(clear_mask)
  );

  // page invalidation from the fabric
  erat_inval_cdc u_cdc (
    .fabric_clock(fabric_clk),
    .fabric_reset(fabric_reset),
    .fabric_inval_valid(fabric_inval_valid),
    .fabric_inval_ready(fabric_inval_ready),
    .fabric_inval_data(fabric_inval_data),
    .core_clock(core_clk),
    .core_reset(core_reset),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .fabric_reset_pulse(fabric_reset_pulse)
  );

  erat_inval u_inval (
    .clock(core_clk),
    .reset(core_reset),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .fabric_reset_pulse(fabric_reset_pulse),
    .entry_set(miss_set),
    .page_valid(page_valid),
    .page_size(page_size),
    .page_set(page_set),
    .inval_all(inval_all),
    .page_stale(page_stale)
  );

  // configuration registers
  erat_config u_config (
    .clock(core_clk),
    .reset(core_reset),
    .config_write(config_write),
    .config_read(config_read),
    .config_number(config_number),
    .config_value(config_value),
    .parity0_error(parity0_valid),
    .parity1_error(parity1_valid),
    .selector(selector),
    .mode(mode),
    .leader(leader),
    .reply_valid(reply_valid),
    .reply_number(reply_number),
    .reply_value(reply_value),
    .reply_taken(reply_taken)
  );

  // chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
