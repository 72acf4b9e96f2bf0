Worst path of each class
========================

This record lists the worst setup and hold path of each path class on the routed layout of commit 7deec1e, in every
mode at both corners, to see where the margins of the sign-off figures (+0.822 ns setup at the slow corner,
+0.069 ns hold at the fast corner) sit. ``scripts/worst_paths.tcl`` reads the routed DEF, the mode's
constraints and the SPEF that sign-off extracted for the corner in the release check (run record
``release_check``), with the libraries that sign-off reads::

   BUILD=build/jujuy_sf CORNER=slow MODE=func LIBRARIES=platform MACROS="..." \
       SPEF=build/signoff/release1/parasitics/slow_1p08V_125C.spef openroad -exit -no_init scripts/worst_paths.tcl
   # likewise CORNER=fast with fast_1p32V_m40C.spef, and MODE=shift and MODE=mbist

The worst setup and hold slacks equal those of sign-off's ``slack`` check, +0.822 ns and +0.069 ns.

Mode func
---------

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
     - worst path (setup slow; hold fast)
   * - register to register
     - **+0.822**
     - +0.337
     - +4.737
     - +0.094
     - hit buffer capture to the refit's radius-secant product; lane bank command to the last-word register
   * - SRAM read
     - +0.852
     - +4.591
     - +4.956
     - +1.629
     - lane 3 negative bank A_DOUT to its collar state
   * - SRAM inputs
     - +2.041
     - +0.125
     - +5.324
     - **+0.069**
     - refit state to the hit buffer's A_WEN; lane 0 update mask to the negative bank's B_BM
   * - input to register
     - +1.070
     - +0.301
     - +2.758
     - +0.093
     - hit_valid to the control's read count; scan_in to a scan input
   * - register to output
     - +1.368
     - +0.494
     - +2.724
     - +0.171
     - BIST done to mbist_done; AHB read data to ahb_hrdata
   * - candidate bus in
     - +2.214
     - +0.607
     - +2.960
     - +0.238
     - cand_in to stage 1
   * - candidate bus out
     - +2.555
     - +0.583
     - +3.147
     - +0.188
     - stage 2 to cand_out
   * - reset recovery and removal
     - +1.842
     - +0.516
     - +5.125
     - +0.164
     - core reset synchronizer to a lane register; hresetn to the AHB read data
   * - fabric to core (max delay 7.518 ns)
     - +6.509
     - not timed
     - +7.122
     - not timed
     - AHB request address to the core's access address
   * - core to fabric (max delay 7.518 ns)
     - +5.845
     - not timed
     - +6.921
     - not timed
     - BIST fail status to the fabric's status synchronizer

No path runs from an input straight to an output. Crossings have no hold check, since their exceptions make
hold false on purpose (specification, Clocks and crossings).

Mode mbist gives the same figures as func in every class. In mode shift, at 25 MHz, every setup slack is
above +5.8 ns, and the hold slacks equal those of func (+0.094 ns register to register and +0.069 ns at the
SRAM inputs at the fast corner), since hold does not depend on the period.

The binding hold path
---------------------

The SRAM clock leads the register that drives the byte mask, so the hold buffer carries the margin::

   0.541 ^ u_core.u_votes.g_lane[0].u_lane.update_mask[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.677 ^ u_core.u_votes.g_lane[0].u_lane.update_mask[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.928 ^ hold12688/X (sg13g2_dlygate4sd3_1)
   1.005 ^ u_core.u_votes.g_lane[0].u_lane.u_bank_neg.u_macro/B_BM[16] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.582 ^ u_core.u_votes.g_lane[0].u_lane.u_bank_neg.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.341   0.936   library hold time
           0.069   slack (MET)

Libraries
---------

The flow itself times with the kit's standard-cell library (revision 0.1.4), while sign-off reads the flow
platform's copy (revision 0.1.3). With ``LIBRARIES=kit`` the same database and SPEF give +0.605 ns on the
worst register-to-register path and +0.088 ns at the SRAM inputs (slow corner). The kit's release is the
slower one, so the flow closes against the pessimistic view and the sign-off margin is no smaller than the
flow's.
