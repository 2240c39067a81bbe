# Release 2.0's spare mix: band A's islands take a register-block mix, revised from ECO 01's use of release 1.3's
# band A (24 of its 36 inverters, none of its 36 AO22): three inverters an island and one AO22, in place of two and
# two. Every other band keeps release 1.3's mix and counts (flow/spares.tcl).
set island_gates(register) {
  inv INVx2 3
  buf BUFx4 1
  nand2 NAND2x1 1
  nor2 NOR2x1 2
  nor3 NOR3x1 1
  and2 AND2x2 1
  and3 AND3x1 1
  and4 AND4x1 1
  or4 OR4x1 1
  ao21 AO21x1 2
  ao22 AO22x1 1
  oai22 OAI22x1 2
  xor2 XOR2x1 1
}
set band_mix {A register B control C datapath D1 datapath D2 control}
