module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [255:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [255:0] mem [0:255];
  int unsigned id;
  int unsigned seen_serial;

  initial begin
    id = erat_fault_pkg::instances;
    erat_fault_pkg::instances = erat_fault_pkg::instances + 1;
    seen_serial = 0;
  end

  always @(posedge clk) begin
    // requested bit flips land before this edge's access
    if (erat_fault_pkg::flip_serial != seen_serial) begin
      seen_serial = erat_fault_pkg::flip_serial;
      if (id < 16 && erat_fault_pkg::flip_mask[id])
        for (int h = 0; h < 2; h++)
          if (mem[erat_fault_pkg::flip_set][h * 128 + 74 +: 54] == erat_fault_pkg::flip_match) begin
            mem[erat_fault_pkg::flip_set][h * 128 + erat_fault_pkg::flip_bit] =
              ~mem[erat_fault_pkg::flip_set][h * 128 + erat_fault_pkg::flip_bit];
            erat_fault_pkg::flips_done = erat_fault_pkg::flips_done + 1;
          end
    end

    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
      if (!we_in && id < 16) begin
        erat_fault_pkg::last_read[id] = addr_in;
        erat_fault_pkg::read_count[id] = erat_fault_pkg::read_count[id] + 1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
