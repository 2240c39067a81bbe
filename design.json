{
  "top": "kasai_msg",
  "files": [
    "rtl/kasai_pkg.sv",
    "rtl/aes_mix_columns.sv",
    "rtl/aes_round.sv",
    "rtl/aes_sbox.sv",
    "rtl/ahb_slave.sv",
    "rtl/beat_aligner.sv",
    "rtl/block_injector.sv",
    "rtl/cdc_bridge.sv",
    "rtl/cipher_ring.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/frame_builder.sv",
    "rtl/frame_queue.sv",
    "rtl/gated_flop_fifo.sv",
    "rtl/gf128_digit_multiplier.sv",
    "rtl/ghash_unit.sv",
    "rtl/key_expander.sv",
    "rtl/payload_generator.sv",
    "rtl/plaintext_former.sv",
    "rtl/register_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/sa_context.sv",
    "rtl/sci_table.sv",
    "rtl/sram_h_128x64.sv",
    "rtl/sram_key_64x256.sv",
    "rtl/sram_pn_64x64.sv",
    "rtl/sram_rk_256x128.sv",
    "rtl/sram_template_256x128.sv",
    "rtl/sync_cell.sv",
    "rtl/kasai_msg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kasai_msg_tb",
    "files": [
      "tb/kasai_tb_pkg.sv",
      "tb/kasai_msg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=threshold +seed=2",
      "+test=install +seed=3",
      "+test=registers +seed=4",
      "+test=short_frames +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=workload +seed=9",
      "+test=cases +seed=10",
      "+test=traffic +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kasai_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
