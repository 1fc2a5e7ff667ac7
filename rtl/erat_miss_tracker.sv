module erat_miss_tracker
  import erat_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic miss0_valid,
  input page_t miss0_page,
  input logic [1:0] miss0_access,
  input logic miss1_valid,
  input page_t miss1_page,
  input logic [1:0] miss1_access,
  input logic [MISS_COUNT-1:0] page_stale,
  input logic segment_accept,
  input logic [1:0] segment_thread,
  input logic release_valid,
  input logic [1:0] release_id,
  input logic release_hold,
  output logic [MISS_COUNT-1:0] in_use,
  output logic [MISS_COUNT-1:0] stale_now,
  output logic [7:0] entry_set [MISS_COUNT],
  input logic reply_valid,
  input logic [7:0] reply_number,
  input logic [15:0] reply_value,
  output logic reply_taken,
  output logic walk_miss_valid,
  output miss_packet_t walk_miss_data,
  input logic walk_miss_ready
);

  logic [MISS_COUNT-1:0] stale;
  logic [MISS_COUNT-1:0] hold;
  logic [1:0] hold_count [MISS_COUNT];
  page_t page [MISS_COUNT];
  logic [1:0] access [MISS_COUNT];
  logic [MISS_COUNT-1:0] mark;
  logic [MISS_COUNT-1:0] match0;
  logic [MISS_COUNT-1:0] match1;
  logic same_page;
  logic need0;
  logic need1;
  logic [MISS_COUNT-1:0] free0;
  logic [MISS_COUNT-1:0] free1;
  logic allocate0;
  logic allocate1;
  logic [1:0] id0;
  logic [1:0] id1;
  logic [MISS_COUNT-1:0][1:0] queue;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [1:0] second_slot;
  logic [1:0] head_id;
  logic output_free;
  logic take_reply;
  logic take_miss;
  page_t head_page;
  miss_packet_t head_packet;

  // stale marks of this edge, a segment invalidation leaves a written miss joinable because the sweep removes its entry
  for (genvar i = 0; i < MISS_COUNT; i++) begin : gen_mark
    page_t entry_page;

    assign entry_page = page[i];
    assign mark[i] = page_stale[i] | (segment_accept & ~hold[i] & (entry_page.thread == segment_thread));
    assign entry_set[i] = entry_page.ea[7:0];
  end

  assign stale_now = stale | mark;

  // joining, then the lowest free id, port 0 first
  for (genvar i = 0; i < MISS_COUNT; i++) begin : gen_match
    assign match0[i] = in_use[i] & ~stale[i] & (page[i] == miss0_page);
    assign match1[i] = in_use[i] & ~stale[i] & (page[i] == miss1_page);
  end

  assign same_page = miss0_valid & (miss0_page == miss1_page);
  assign need0 = miss0_valid & ~|match0;
  assign need1 = miss1_valid & ~|match1 & ~same_page;
  assign free0 = ~in_use;

  always_comb begin
    id0 = 2'd0;
    for (int i = MISS_COUNT - 1; i >= 0; i--) begin
      if (free0[i]) begin
        id0 = 2'(i);
      end
    end
  end

  assign allocate0 = need0 & |free0;

  always_comb begin
    for (int i = 0; i < MISS_COUNT; i++) begin
      free1[i] = free0[i] & ~(allocate0 & (id0 == 2'(i)));
    end
  end

  always_comb begin
    id1 = 2'd0;
    for (int i = MISS_COUNT - 1; i >= 0; i--) begin
      if (free1[i]) begin
        id1 = 2'(i);
      end
    end
  end

  assign allocate1 = need1 & |free1;

  // entries
  for (genvar i = 0; i < MISS_COUNT; i++) begin : gen_entry
    logic allocate_here0;
    logic allocate_here1;
    logic release_here;

    assign allocate_here0 = allocate0 & (id0 == 2'(i));
    assign allocate_here1 = allocate1 & (id1 == 2'(i));
    assign release_here = release_valid & (release_id == 2'(i));

    // an id is allocated only while free, and released or held only while in use
    always_ff @(posedge clock) begin
      if (reset) begin
        in_use[i] <= 1'b0;
        stale[i] <= 1'b0;
      end else if (allocate_here0 || allocate_here1) begin
        in_use[i] <= 1'b1;
        stale[i] <= 1'b0;
      end else begin
        stale[i] <= stale[i] | mark[i];
        if ((release_here && !release_hold) || (hold[i] && hold_count[i] == 2'd3)) begin
          in_use[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        hold[i] <= 1'b0;
        hold_count[i] <= 2'd0;
      end else if (release_here && release_hold) begin
        hold[i] <= 1'b1;
        hold_count[i] <= 2'd0;
      end else if (hold[i]) begin
        hold_count[i] <= hold_count[i] + 2'd1;
        if (hold_count[i] == 2'd3) begin
          hold[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (allocate_here0) begin
        page[i] <= miss0_page;
        access[i] <= miss0_access;
      end else if (allocate_here1) begin
        page[i] <= miss1_page;
        access[i] <= miss1_access;
      end
    end
  end

  // allocation order queue, a ring so that walk_miss_ready only moves the head
  assign output_free = ~walk_miss_valid | walk_miss_ready;
  assign take_reply = output_free & reply_valid;
  assign take_miss = output_free & ~reply_valid & (queue_head != queue_tail);
  assign reply_taken = take_reply;
  assign second_slot = queue_tail[1:0] + {1'b0, allocate0};

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      queue_head <= queue_head + {2'b00, take_miss};
      queue_tail <= queue_tail + {2'b00, allocate0} + {2'b00, allocate1};
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < MISS_COUNT; i++) begin
      if (allocate0 && queue_tail[1:0] == 2'(i)) begin
        queue[i] <= id0;
      end
      if (allocate1 && second_slot == 2'(i)) begin
        queue[i] <= id1;
      end
    end
  end

  assign head_id = queue[queue_head[1:0]];
  assign head_page = page[head_id];

  always_comb begin
    head_packet.opcode = MISS_OPCODE_MISS;
    head_packet.miss_id = head_id;
    head_packet.thread = head_page.thread;
    head_packet.partition = head_page.partition;
    head_packet.access = access[head_id];
    head_packet.ea = head_page.ea;
    head_packet.zero = 12'd0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      walk_miss_valid <= 1'b0;
    end else if (output_free) begin
      walk_miss_valid <= take_reply | take_miss;
    end
  end

  // the data select does not wait for walk_miss_ready, which only enables the load
  always_ff @(posedge clock) begin
    if (output_free && (reply_valid || queue_head != queue_tail)) begin
      if (reply_valid) begin
        walk_miss_data <= {MISS_OPCODE_REPLY, 4'd0, reply_number, 34'd0, 16'd0, reply_value};
      end else begin
        walk_miss_data <= head_packet;
      end
    end
  end

endmodule
