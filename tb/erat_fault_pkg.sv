package erat_fault_pkg;

  // instances of fakeram7_256x256 register themselves at time 0
  int unsigned instances = 0;

  // a flip request: in every selected instance, the 128-bit half of word
  // `flip_set` whose bits [127:74] equal `flip_match` gets bit `flip_bit` inverted
  int unsigned flip_serial = 0;
  bit [15:0] flip_mask = '0;
  bit [7:0] flip_set = '0;
  bit [53:0] flip_match = '0;
  int unsigned flip_bit = 0;
  int unsigned flips_done = 0;

  // the last address each instance read, for telling the two copies apart
  bit [7:0] last_read [16];
  int unsigned read_count [16];

endpackage
