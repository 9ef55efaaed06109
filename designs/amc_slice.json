{
  "top": "amc_slice",
  "files": [
    "rtl/amc_burst_queue.v",
    "rtl/amc_byte_select.v",
    "rtl/amc_clock_gate.v",
    "rtl/amc_coalescer.v",
    "rtl/amc_ingress.v",
    "rtl/amc_key_greater.v",
    "rtl/amc_merge.v",
    "rtl/amc_neighbour_compare.v",
    "rtl/amc_ram_64x64.v",
    "rtl/amc_read_reorder.v",
    "rtl/amc_read_tracker.v",
    "rtl/amc_request_queue.v",
    "rtl/amc_return_fifo.v",
    "rtl/amc_slice.v",
    "rtl/amc_sort.v",
    "rtl/amc_sorted_fifo.v",
    "rtl/amc_write_reorder.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_emory_amc",
    "files": [
      "rtl/amc_arbiter.v",
      "rtl/amc_command_port.v",
      "rtl/amc_counter_bank.v",
      "rtl/amc_counter_snapshot.v",
      "rtl/amc_hub.v",
      "rtl/amc_pair_stage.v",
      "rtl/amc_reset_sync.v",
      "rtl/amc_return_buffer.v",
      "rtl/amc_return_order.v",
      "rtl/amc_ring_access.v",
      "rtl/amc_ring_config.v",
      "rtl/amc_ring_copy.v",
      "rtl/amc_ring_link.v",
      "rtl/amc_ring_node.v",
      "rtl/amc_spine_register.v",
      "rtl/amc_sync.v",
      "rtl/amc_type_fifo.v",
      "rtl/emory_amc.v",
      "tb/amc_tb_pkg.sv",
      "tb/hbm_mc_phy_model.sv",
      "tb/tb_emory_amc.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stream +words_per_pass=8",
      "+test=random +seed=1 +phy_stall_random=10",
      "+test=random +seed=2 +phy_stall_random=10",
      "+test=cmd_stall +phy_stall_start=300 +phy_stall_low=300 +phy_stall_high=200 +phy_stall_random=20",
      "+test=rsp_stall",
      "+test=main_reset",
      "+test=short_reset +phy_stall_random=10",
      "+test=ring_reset",
      "+test=ring",
      "+test=directed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/amc_model.c",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/amc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Reusable OpenCL FPGA Infrastructure, chapter 4"
    ]
  }
}
