{
  "top": "morph_stage",
  "files": [
    "rtl/morph_clock_gate.v",
    "rtl/morph_column_chord.v",
    "rtl/morph_column_pass.v",
    "rtl/morph_extrema_store.v",
    "rtl/morph_forward_extrema.v",
    "rtl/morph_input_buffer.v",
    "rtl/morph_link_rx.v",
    "rtl/morph_link_tx.v",
    "rtl/morph_merge.v",
    "rtl/morph_regfile_32x46.v",
    "rtl/morph_ring_node.v",
    "rtl/morph_row_pass.v",
    "rtl/morph_sram_256x128.v",
    "rtl/morph_stage_config.v",
    "rtl/morph_sync.v",
    "rtl/morph_stage.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "morph_tb",
    "files": [
      "rtl/morph_original_fifo.v",
      "rtl/morph_pad_unit.v",
      "rtl/morph_reset_sync.v",
      "rtl/morph_return_station.v",
      "rtl/morph_stream_slave.v",
      "rtl/morph_tophat_config.v",
      "rtl/morph_tophat_output.v",
      "rtl/morph_top.v",
      "rtl/morph_tophat.v",
      "tb/morph_tb.sv"
    ],
    "instance": "dut.u_stage0",
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chord_sweep",
      "+test=commit",
      "+test=height_sweep",
      "+test=malformed",
      "+test=resets",
      "+test=ring",
      "+test=stalls",
      "+test=flush_after_beat",
      "+test=commit_after_beat",
      "+test=flush_during_fill"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/morph_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/morph_stage/config.mk", "sdc": ["constraints/morph_stage_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
