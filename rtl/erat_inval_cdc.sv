module erat_inval_cdc
  import erat_pkg::*;
(
  input logic fabric_clock,
  input logic fabric_reset,
  input logic fabric_inval_valid,
  output logic fabric_inval_ready,
  input fabric_packet_t fabric_inval_data,
  input logic core_clock,
  input logic core_reset,
  output logic head_valid,
  output invalidation_t head,
  input logic pop,
  output logic fabric_reset_pulse
);

  invalidation_t storage [4];
  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_binary_next;
  logic [2:0] write_gray_next;
  logic [2:0] read_gray_fabric;
  logic core_reset_fabric;
  logic read_reset_fabric;
  logic write_reset;
  logic accept;
  logic full_next;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_binary_next;
  logic [2:0] write_gray_core;
  logic fabric_reset_core;
  logic core_reset_echo;
  logic read_wait;
  logic read_wait_next;
  logic read_acknowledged;
  logic write_wait;
  logic write_wait_next;
  logic write_acknowledged;
  logic read_reset;
  logic fabric_reset_seen;

  // fabric side
  erat_sync u_core_reset_sync (
    .clock(fabric_clock),
    .data_in(core_reset),
    .data_out(core_reset_fabric)
  );

  erat_sync u_read_reset_sync (
    .clock(fabric_clock),
    .data_in(read_reset),
    .data_out(read_reset_fabric)
  );

  erat_sync #(
    .WIDTH(3)
  ) u_read_pointer_sync (
    .clock(fabric_clock),
    .data_in(read_gray),
    .data_out(read_gray_fabric)
  );

  assign write_reset = fabric_reset | core_reset_fabric;

  // after its own reset the write side waits until it has seen the read side in reset and out again,
  // because the read side only starts its reset a few core cycles after a fabric reset
  assign write_wait_next = write_reset | (write_wait & ~(write_acknowledged & ~read_reset_fabric));

  always_ff @(posedge fabric_clock) begin
    write_wait <= write_wait_next;
    write_acknowledged <= write_wait_next & (write_acknowledged | read_reset_fabric);
  end

  assign accept = fabric_inval_valid & fabric_inval_ready;
  assign write_binary_next = write_binary + {2'b00, accept};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_fabric[2:1], read_gray_fabric[0]};

  always_ff @(posedge fabric_clock) begin
    if (write_reset) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
      fabric_inval_ready <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      fabric_inval_ready <= ~write_wait_next & ~read_reset_fabric & ~full_next;
    end
  end

  // only the set bits and the codes are kept
  always_ff @(posedge fabric_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (accept && write_binary[1:0] == 2'(i)) begin
        storage[i] <= {fabric_inval_data.opcode, fabric_inval_data.page_size, fabric_inval_data.va[7:0]};
      end
    end
  end

  // core side
  erat_sync u_fabric_reset_sync (
    .clock(core_clock),
    .data_in(fabric_reset),
    .data_out(fabric_reset_core)
  );

  erat_sync u_echo_sync (
    .clock(core_clock),
    .data_in(core_reset_fabric),
    .data_out(core_reset_echo)
  );

  erat_sync #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clock(core_clock),
    .data_in(write_gray),
    .data_out(write_gray_core)
  );

  // after a core reset the read side waits until the fabric side has been seen in reset and out again,
  // because a short core reset can end before the fabric side has emptied its pointers
  assign read_wait_next = core_reset | (read_wait & ~(read_acknowledged & ~core_reset_echo));

  always_ff @(posedge core_clock) begin
    read_wait <= read_wait_next;
    read_acknowledged <= read_wait_next & (read_acknowledged | core_reset_echo);
    read_reset <= read_wait_next | fabric_reset_core;
    fabric_reset_seen <= fabric_reset_core;
  end

  assign fabric_reset_pulse = fabric_reset_core & ~fabric_reset_seen;

  assign read_binary_next = read_binary + {2'b00, pop};

  always_ff @(posedge core_clock) begin
    if (read_reset) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign head_valid = ~read_reset & (read_gray != write_gray_core);
  assign head = storage[read_binary[1:0]];

endmodule
