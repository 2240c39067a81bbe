{
 "registers": [
  {
   "name": "u_context.g_table[0].icv_error_q",
   "sibling": "u_context.g_table[0].prbs_q"
  },
  {
   "name": "u_context.g_table[1].icv_error_q",
   "sibling": "u_context.g_table[1].prbs_q"
  },
  {
   "name": "u_context.g_table[2].icv_error_q",
   "sibling": "u_context.g_table[2].prbs_q"
  },
  {
   "name": "u_context.g_table[3].icv_error_q",
   "sibling": "u_context.g_table[3].prbs_q"
  },
  {
   "name": "u_context.g_table[4].icv_error_q",
   "sibling": "u_context.g_table[4].prbs_q"
  },
  {
   "name": "u_context.g_table[5].icv_error_q",
   "sibling": "u_context.g_table[5].prbs_q"
  },
  {
   "name": "u_context.g_table[6].icv_error_q",
   "sibling": "u_context.g_table[6].prbs_q"
  },
  {
   "name": "u_context.g_table[7].icv_error_q",
   "sibling": "u_context.g_table[7].prbs_q"
  },
  {
   "name": "u_context.g_table[8].icv_error_q",
   "sibling": "u_context.g_table[8].prbs_q"
  },
  {
   "name": "u_context.g_table[9].icv_error_q",
   "sibling": "u_context.g_table[9].prbs_q"
  },
  {
   "name": "u_context.g_table[10].icv_error_q",
   "sibling": "u_context.g_table[10].prbs_q"
  },
  {
   "name": "u_context.g_table[11].icv_error_q",
   "sibling": "u_context.g_table[11].prbs_q"
  },
  {
   "name": "u_context.g_table[12].icv_error_q",
   "sibling": "u_context.g_table[12].prbs_q"
  },
  {
   "name": "u_context.g_table[13].icv_error_q",
   "sibling": "u_context.g_table[13].prbs_q"
  },
  {
   "name": "u_context.g_table[14].icv_error_q",
   "sibling": "u_context.g_table[14].prbs_q"
  },
  {
   "name": "u_context.g_table[15].icv_error_q",
   "sibling": "u_context.g_table[15].prbs_q"
  },
  {
   "name": "u_context.c1_icv_error",
   "sibling": "u_context.c1_prbs"
  },
  {
   "name": "u_context.out_frame[125]",
   "sibling": "u_context.out_frame[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[0].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[0].stored[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[1].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[1].stored[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[2].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[2].stored[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[3].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[3].stored[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[4].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[4].stored[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[5].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[5].stored[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[6].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[6].stored[8]"
  },
  {
   "name": "u_injector.u_frame_queue.g_entry[7].stored[125]",
   "sibling": "u_injector.u_frame_queue.g_entry[7].stored[8]"
  },
  {
   "name": "u_injector.p1_frame[125]",
   "sibling": "u_injector.p1_frame[8]"
  },
  {
   "name": "u_framer.record[93]",
   "sibling": "u_framer.record[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[0].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[0].entry_q[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[1].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[1].entry_q[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[2].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[2].entry_q[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[3].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[3].entry_q[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[4].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[4].entry_q[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[5].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[5].entry_q[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[6].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[6].entry_q[8]"
  },
  {
   "name": "u_framer.u_frame_fifo.g_entry[7].entry_q[93]",
   "sibling": "u_framer.u_frame_fifo.g_entry[7].entry_q[8]"
  },
  {
   "name": "u_framer.u_former.icv_error",
   "sibling": "u_framer.u_former.prbs"
  },
  {
   "name": "u_framer.u_block_fifo.g_entry[0].entry_q[150]",
   "sibling": "u_framer.u_block_fifo.g_entry[0].entry_q[18]"
  },
  {
   "name": "u_framer.u_block_fifo.g_entry[1].entry_q[150]",
   "sibling": "u_framer.u_block_fifo.g_entry[1].entry_q[18]"
  },
  {
   "name": "u_framer.u_block_fifo.g_entry[2].entry_q[150]",
   "sibling": "u_framer.u_block_fifo.g_entry[2].entry_q[18]"
  },
  {
   "name": "u_framer.u_block_fifo.g_entry[3].entry_q[150]",
   "sibling": "u_framer.u_block_fifo.g_entry[3].entry_q[18]"
  },
  {
   "name": "u_framer.cipher_side[19]",
   "sibling": "u_framer.cipher_side[18]"
  },
  {
   "name": "u_framer.u_align_fifo.g_entry[0].entry_q[148]",
   "sibling": "u_framer.u_align_fifo.g_entry[0].entry_q[18]"
  },
  {
   "name": "u_framer.u_align_fifo.g_entry[1].entry_q[148]",
   "sibling": "u_framer.u_align_fifo.g_entry[1].entry_q[18]"
  },
  {
   "name": "u_framer.u_align_fifo.g_entry[2].entry_q[148]",
   "sibling": "u_framer.u_align_fifo.g_entry[2].entry_q[18]"
  },
  {
   "name": "u_framer.u_align_fifo.g_entry[3].entry_q[148]",
   "sibling": "u_framer.u_align_fifo.g_entry[3].entry_q[18]"
  },
  {
   "name": "u_framer.u_aligner.icv_error",
   "sibling": "u_framer.u_aligner.block_count[9]"
  },
  {
   "name": "u_regs.remote_icv_error",
   "sibling": "u_regs.remote_prbs"
  }
 ],
 "leaves": {
  "u_cdc.copy_wdata[1]": "u_cdc.copy_wdata[2]",
  "u_regs.low_hold[1]": "u_regs.low_hold[2]",
  "u_framer.u_former.block_count[9]": "u_framer.u_former.icv_error"
 },
 "inserts": [
  {
   "kind": "xnor",
   "net": "u_framer.u_aligner._1187_",
   "register": "u_framer.u_aligner.icv_error",
   "cell": "XNOR2x1_ASAP7_75t_R",
   "leaves": [
    "u_ghash\\.tag\\[127\\]\\$_\\w+",
    "u_ghash\\.u_j0_fifo\\.g_entry\\[\\d\\]\\.entry_q\\[0\\]\\$_\\w+"
   ],
   "control": [
    "u_ghash\\.u_j0_fifo\\.(count|read_pointer)\\[\\d\\]\\$_\\w+"
   ],
   "quiet": "u_ghash\\.tag\\[127\\]\\$_\\w+"
  },
  {
   "kind": "or_term",
   "register": "u_regs.read_data[2]",
   "zero": [
    "u_cdc.copy_address[15]",
    "u_cdc.copy_address[14]",
    "u_cdc.copy_address[13]",
    "u_cdc.copy_address[11]",
    "u_cdc.copy_address[10]",
    "u_cdc.copy_address[5]",
    "u_cdc.copy_address[4]",
    "u_cdc.copy_address[3]",
    "u_cdc.copy_address[2]",
    "u_cdc.copy_address[1]",
    "u_cdc.copy_address[0]",
    "u_regs.state[0]",
    "u_regs.state[2]",
    "u_cdc.copy_write"
   ],
   "one": [
    "u_cdc.copy_address[12]",
    "u_regs.state[1]",
    "u_regs.remote_icv_error"
   ]
  }
 ]
}