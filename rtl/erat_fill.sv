module erat_fill
  import erat_pkg::*;
#(
  parameter int WAYS = 8
) (
  input logic clock,
  input logic reset,
  input logic scan_enable,
  input logic walk_fill_valid,
  output logic walk_fill_ready,
  input fill_packet_t walk_fill_data,
  output logic lookup_stall,
  input logic [MISS_COUNT-1:0] miss_in_use,
  input logic [MISS_COUNT-1:0] miss_stale,
  output logic release_valid,
  output logic [1:0] release_id,
  output logic release_hold,
  output logic config_write,
  output logic config_read,
  output logic [7:0] config_number,
  output logic [3:0] config_value,
  output logic [7:0] fill_set,
  input logic [2:0] target_way,
  output logic fill_write,
  output logic [2:0] fill_way,
  output logic fill_read_next,
  output logic [WAYS/2-1:0] fill_write_pair,
  output logic fill_odd,
  output entry_t fill_entry,
  input logic filter_loaded,
  input segment_t filter,
  input logic segment_accept,
  input logic page_valid,
  input logic [1:0] page_size,
  input logic [7:0] page_set,
  input logic inval_all,
  output logic backtag_busy,
  input logic sweep_read,
  input logic [7:0] sweep_set,
  output logic backtag_chip_enable,
  output logic backtag_write_enable,
  output logic [7:0] backtag_address,
  output logic [63:0] backtag_write_data,
  input logic [63:0] backtag_read_data
);

  typedef struct packed {
    logic fill;
    logic fault;
    logic live;
  } stage_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] miss_id;
    logic [1:0] thread;
    logic [7:0] partition;
    logic [51:0] ea;
    logic [5:0] slot;
    logic [43:0] real_page;
    logic [1:0] page_size;
    logic [5:0] attributes;
    logic [3:0] value;
  } staging_t;

  typedef struct packed {
    logic [7:0] set;
    logic [1:0] miss_id;
    segment_t segment;
  } context_t;

  logic accept;
  logic packet_valid;
  staging_t packet;
  logic staging_clock;
  logic entry_clock;
  stage_t stage0;
  stage_t stage1;
  stage_t stage2;
  stage_t stage3;
  context_t fill_context;
  entry_t new_entry;
  logic [43:0] real_page;
  logic write_pending;
  logic filter_match;
  logic page_match;
  logic thread_match;

  // fill channel
  assign accept = walk_fill_valid & walk_fill_ready;
  assign lookup_stall = (accept & (walk_fill_data.opcode == FILL_OPCODE_FILL)) | (packet_valid & (packet.opcode == FILL_OPCODE_FILL));

  always_ff @(posedge clock) begin
    if (reset) begin
      walk_fill_ready <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      walk_fill_ready <= ~accept & ~packet_valid;
      packet_valid <= accept;
    end
  end

  // staging register, edge a
  erat_clock_gate u_staging_gate (
    .clock(clock),
    .enable(accept),
    .test_enable(scan_enable),
    .gated_clock(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    packet.opcode <= walk_fill_data.opcode;
    packet.miss_id <= walk_fill_data.miss_id;
    packet.thread <= walk_fill_data.thread;
    packet.partition <= walk_fill_data.partition;
    packet.ea <= walk_fill_data.ea;
    packet.slot <= walk_fill_data.slot;
    packet.real_page <= walk_fill_data.real_page;
    packet.page_size <= walk_fill_data.page_size;
    packet.attributes <= walk_fill_data.attributes;
    packet.value <= walk_fill_data.value[3:0];
  end

  // configuration packets act at edge a+1
  assign config_write = packet_valid & (packet.opcode == FILL_OPCODE_WRITE);
  assign config_read = packet_valid & (packet.opcode == FILL_OPCODE_READ);
  assign config_number = packet.partition;
  assign config_value = packet.value;

  // 4 kb entry with parity, edge a+1
  always_comb begin
    real_page = packet.real_page;
    case (packet.page_size)
      PAGE_64K: real_page[3:0] = packet.ea[3:0];
      PAGE_16M: real_page[11:0] = packet.ea[11:0];
      PAGE_16G: real_page[21:0] = packet.ea[21:0];
      default: real_page = packet.real_page;
    endcase
  end

  always_comb begin
    new_entry = '0;
    new_entry.ea_tag = packet.ea[51:8];
    new_entry.partition = packet.partition;
    new_entry.thread = packet.thread;
    new_entry.translation.real_page = real_page;
    new_entry.translation.page_size = packet.page_size;
    new_entry.translation.attributes = packet.attributes;
    new_entry.slot = packet.slot;
    new_entry.tag_parity = tag_parity(new_entry.ea_tag, new_entry.partition, new_entry.thread, new_entry.slot);
    new_entry.translation_parity = translation_parity(new_entry.translation);
  end

  erat_clock_gate u_entry_gate (
    .clock(clock),
    .enable(packet_valid),
    .test_enable(scan_enable),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    fill_entry <= new_entry;
    fill_context.set <= packet.ea[7:0];
    fill_context.miss_id <= packet.miss_id;
    fill_context.segment.slot <= packet.slot;
    fill_context.segment.thread <= packet.thread;
  end

  // schedule a+1 to a+4
  assign stage0.fill = packet_valid & (packet.opcode == FILL_OPCODE_FILL);
  assign stage0.fault = packet_valid & (packet.opcode == FILL_OPCODE_FAULT);
  assign stage0.live = miss_in_use[packet.miss_id];

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= stage0;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // target way from the row that the state array registered at a+2, held from a+3
  always_ff @(posedge clock) begin
    if (stage2.fill) begin
      fill_way <= target_way;
    end
  end

  assign fill_set = fill_context.set;
  assign fill_odd = target_way[0];
  assign fill_read_next = stage1.fill & stage1.live;

  // write decision, stale marks up to a+3 are registered and only those of edge a+4 come late
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= stage2.fill & stage2.live & ~miss_stale[fill_context.miss_id];
    end
  end

  assign filter_match = filter_loaded & (filter == fill_context.segment);
  assign page_match = page_valid & page_covers(page_size, page_set, fill_context.set);
  assign thread_match = segment_accept & (filter.thread == fill_context.segment.thread);
  assign fill_write = write_pending & ~inval_all & ~page_match & ~thread_match & ~filter_match;

  for (genvar k = 0; k < WAYS / 2; k++) begin : gen_pair
    assign fill_write_pair[k] = fill_write & (fill_way[2:1] == 2'(k));
  end

  // miss release, a written fill holds its id four edges longer
  assign release_valid = stage3.live & (stage3.fill | stage3.fault);
  assign release_id = fill_context.miss_id;
  assign release_hold = fill_write;

  // back-tag port, the fill owns edges a+3 and a+4 and the sweep takes the rest
  assign backtag_busy = stage2.fill | stage3.fill;
  assign backtag_chip_enable = (stage2.fill & stage2.live) | fill_write | sweep_read;
  assign backtag_write_enable = fill_write;
  assign backtag_address = backtag_busy ? fill_context.set : sweep_set;

  always_comb begin
    backtag_write_data = backtag_read_data;
    for (int w = 0; w < WAYS; w++) begin
      if (fill_way == 3'(w)) begin
        backtag_write_data[8*w +: 8] = fill_context.segment;
      end
    end
  end

endmodule
