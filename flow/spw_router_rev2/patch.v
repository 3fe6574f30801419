// Revision 0x02 in gates: what eco.tcl joins to release 1.5's netlist
module rev2_patch (
  // CONTROL[3] on a spare flop
  input  wire control_write_n,
  input  wire write_data,
  input  wire protect,
  output wire protect_next,

  // its read-back into reg_rdata[3]
  input  wire read_access_n,
  input  wire control_selected,
  input  wire read_data_next,
  output wire read_data_patched,

  // status 10 for a protected table write, through the extended-address check
  input  wire address_bit17,
  input  wire instruction_write,
  input  wire instruction_verify,
  input  wire extended_bit,
  output wire extended_checked
);

  assign protect_next = control_write_n ? protect : write_data;

  assign read_data_patched = read_data_next | (!read_access_n && control_selected && protect);

  // The RMAP target sits about 0.9 mm from the register file, so the bit
  // reaches it through the group's buf_4.
  wire protect_far;

  sg13g2_buf_4 u_protect_buffer (.A(protect), .X(protect_far));

  // A command that passes every earlier check lies wholly in one region, and
  // of the three only the table has address bit 17 set. Among supported
  // commands, only reads have neither the write nor the verify bit.
  assign extended_checked = extended_bit | (protect_far && address_bit17 && (instruction_write || instruction_verify));

endmodule
