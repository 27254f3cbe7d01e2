Written by scripts/gate_mutants.py from build/gating/tree.

.. list-table:: Clock gate enable mutants
   :header-rows: 1

   * - Site
     - File
     - Enable
     - Open on the workload (copies)
     - Held open
     - Held shut
   * - u_window_gate
     - rtl/corr/lag_window.sv:122
     - ``active_q``
     - 61.82 to 61.83% (4)
     - caught (workload edges)
     - caught (workload)
   * - u_lane_gate
     - rtl/corr/mda_corr.sv:247
     - ``lane_enable``
     - 62.97 to 62.99% (4)
     - caught (workload edges)
     - caught (workload)
   * - u_value_gate
     - rtl/corr/peak_finder.sv:109
     - ``value_valid``
     - 0.95 to 0.95% (4)
     - caught (workload edges)
     - caught (workload)
   * - u_divide_gate
     - rtl/corr/peak_finder.sv:160
     - ``holding_q || stage_q != IDLE``
     - 0.22 to 0.22% (4)
     - caught (workload edges)
     - caught (workload)
   * - u_entry_gate
     - rtl/corr/read_prefetch.sv:127
     - ``in_valid``
     - 15.04 to 15.28% (8)
     - caught (workload edges)
     - caught (workload)
   * - u_word_gate
     - rtl/top/pk_port.sv:38
     - ``pk_valid || in_valid || occupancy != 2'd0``
     - 0.04 to 0.07% (4)
     - caught (workload edges)
     - caught (workload)
   * - u_access_gate
     - rtl/top/reg_file.sv:92
     - ``request || exec``
     - 2.69 to 2.69% (1)
     - caught (workload edges)
     - caught (workload)
   * - u_write_gate
     - rtl/top/reg_file.sv:197
     - ``write``
     - 0.08 to 0.08% (1)
     - caught (workload edges)
     - caught (workload)
   * - u_commit_gate
     - rtl/top/reg_file.sv:304
     - ``commit``
     - 0.00 to 0.00% (1)
     - caught (workload edges)
     - caught (workload)
   * - u_entry_gate
     - rtl/top/request_queue.sv:37
     - ``push``
     - 15.04 to 15.28% (8)
     - caught (workload edges)
     - caught (workload)
   * - u_fit_gate
     - rtl/top/shift_fit.sv:105
     - ``add_valid || state != Idle``
     - 1.00 to 1.00% (1)
     - caught (workload edges)
     - caught (workload)
