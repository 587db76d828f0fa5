========================================
synth_2: unit sizes at the frozen outline
========================================

The flow's synthesis of the RTL with the fixes of review cases V1 and V2, at ``THETA_LANES`` = 2, gave
61,920 cells and 1,748,001 um2 with the eight SRAMs. Buffers and ties are left out of the logic count, as
in the plan's estimates, which leaves 57,597 logic cells and 10,812 flops. The table is written by
``flow/cell_table.py`` from the flow's ``synth_stat.txt``. Units kept whole by the hierarchy setting
(down to 400 cells) have their own rows, and smaller modules are counted in their parent.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - logic cells
     - flops
   * - ``hakea_ipm``
     - ``(top level)``
     - 29
     - 7
   * - ``ipm_ahb_regs``
     - ``ahb_regs``
     - 2,862
     - 1,270
   * - ``ipm_gated_register``
     - ``ahb_regs.committed_copy``
     - 425
     - 422
   * - ``ipm_edge_rx``
     - ``edge_rx``
     - 1,690
     - 200
   * - ``ipm_frame_ctrl``
     - ``frame_ctrl``
     - 1,138
     - 474
   * - ``ipm_gated_register``
     - ``frame_ctrl.shadow_copy``
     - 425
     - 422
   * - ``ipm_gated_register``
     - ``frame_ctrl.vote_copy``
     - 425
     - 422
   * - ``ipm_peak_find``
     - ``peak_find``
     - 3,723
     - 472
   * - ``ipm_pose_est``
     - ``pose_est``
     - 4,645
     - 746
   * - ``ipm_accum_bank``
     - ``vote_array.g_bank[0].bank``
     - 708
     - 206
   * - ``ipm_sram_2p_256x32``
     - ``vote_array.g_bank[0].bank.sram``
     - 0
     - 0
   * - ``ipm_accum_bank``
     - ``vote_array.g_bank[1].bank``
     - 708
     - 206
   * - ``ipm_sram_2p_256x32``
     - ``vote_array.g_bank[1].bank.sram``
     - 0
     - 0
   * - ``ipm_accum_bank``
     - ``vote_array.g_bank[2].bank``
     - 708
     - 206
   * - ``ipm_sram_2p_256x32``
     - ``vote_array.g_bank[2].bank.sram``
     - 0
     - 0
   * - ``ipm_accum_bank``
     - ``vote_array.g_bank[3].bank``
     - 708
     - 206
   * - ``ipm_sram_2p_256x32``
     - ``vote_array.g_bank[3].bank.sram``
     - 0
     - 0
   * - ``ipm_vote_lane``
     - ``vote_array.g_lane[0].lane``
     - 3,879
     - 242
   * - ``ipm_vote_lane``
     - ``vote_array.g_lane[1].lane``
     - 3,731
     - 240
   * - ``ipm_bilinear``
     - ``warp_engine.blend``
     - 3,576
     - 395
   * - ``ipm_tile_cache``
     - ``warp_engine.cache``
     - 12,521
     - 2,872
   * - ``ipm_sram_1p_256x64``
     - ``warp_engine.cache.g_bank[0].bank``
     - 1
     - 0
   * - ``ipm_sram_1p_256x64``
     - ``warp_engine.cache.g_bank[1].bank``
     - 1
     - 0
   * - ``ipm_sram_1p_256x64``
     - ``warp_engine.cache.g_bank[2].bank``
     - 1
     - 0
   * - ``ipm_sram_1p_256x64``
     - ``warp_engine.cache.g_bank[3].bank``
     - 1
     - 0
   * - ``ipm_warp_coord``
     - ``warp_engine.coord``
     - 15,692
     - 1,804
   * - total
     -
     - 57,597
     - 10,812

The total is within the locked 64,000 and 1.8 times the plan's 32,000. The plan's Size section sets each
unit's count against its estimate and names the configuration copies and the hazard that each closes.
V2 added 12 address-phase registers to the register file. This is the synthesis of the pilot run
route_2, on a working copy whose RTL is that of commit 900a3ca.
