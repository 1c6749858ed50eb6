{
  "top": "adm_bank",
  "files": [
    "rtl/ecc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ecc_encoder.sv",
    "rtl/ecc_syndrome.sv",
    "rtl/ecc_corrector.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/bank_counter.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_write_buffer.sv",
    "rtl/bank_staging.sv",
    "rtl/bank_scrubber.sv",
    "rtl/bank_regs.sv",
    "rtl/adm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lihir_adm_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_64x256.sv",
      "rtl/core_reset.sv",
      "rtl/reg_reset.sv",
      "rtl/slot_table.sv",
      "rtl/client_port.sv",
      "rtl/client_pipeline.sv",
      "rtl/request_crossbar.sv",
      "rtl/column_select.sv",
      "rtl/return_select.sv",
      "rtl/response_register.sv",
      "rtl/imem_copy.sv",
      "rtl/instr_writer.sv",
      "rtl/reg_port.sv",
      "rtl/core_hub.sv",
      "rtl/lihir_adm.sv",
      "model/lihir_adm_model.sv",
      "tb/lihir_adm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=scrub +seed=2",
      "+test=ecc +seed=3",
      "+test=drops +seed=4",
      "+test=slot +seed=5",
      "+test=staging +seed=6",
      "+test=instr +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lihir_adm_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adm_bank.mk",
    "sdc": [
      "constraints/adm_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}