=====================================
Run record: worst paths of the top
=====================================

1 Runs
======

``make top-paths`` times the routed top with the banks' routed views, hold at
the fast corner and setup at the slow one, each corner in a session of its
own, in the functional mode. It lists the worst paths overall and those that
end at a bank's input or start at a bank's output, with the units that each
path crosses. Two layouts were read:

.. table:: Layouts read

   ========  ===============================================  =====================================
   Name      Layout                                           Bank views
   ========  ===============================================  =====================================
   before    run top-route-4 at ``c903ff8``                   run route-2 at ``0855d39``
   after     ``make bank-layout top-gds`` at ``e8176cf``      the same build
   ========  ===============================================  =====================================

The slacks are the layout tool's, from the flow's own extraction. Sign-off
read the worst hold of the before layout as +3.9 ps, where this report reads
+6.1 ps.

2 Hold
======

The five worst hold paths before the fix are listed below.

.. table:: Worst hold paths, before

   =========  ================================================  ================================================
   Slack, ps  Start                                             End
   =========  ================================================  ================================================
   6.1        ``scan_in[56]``                                   ``u_apb_slave.state_q[1]`` (scan input)
   11.0       ``u_lane_ingress.head_row_q[24]``                 ``u_lane_ingress.tail_data_q[460]`` (scan input)
   11.1       ``u_lane_ingress.head_row_q[12]``                 ``u_lane_ingress.head_row_q[24]`` (scan input)
   11.2       ``u_lane_ingress.head_valid_q[0]``                ``u_lane_ingress.tail_valid_q[0]`` (scan input)
   12.2       ``u_lane_ingress.head_data_q[98]``                ``u_crossbar.g_bank[1].queue_data[1][100]`` (scan input)
   =========  ================================================  ================================================

None of them touches a bank. The worst hold into a bank was +67.4 ps
(``scan_in[24]`` to ``u_bank2/scan_in[4]``) and out of a bank +51.7 ps
(``u_bank1/in_credit`` to the crossbar's credit register). The bank's pins
are registered on both sides and sit at the spine, so their paths hold far
more margin than the few picoseconds that a change inside the bank can move
its clock-to-output or hold check.

The thin paths were shift paths and a scan port. The top had no repair after
detailed routing, and routing took up to 4 ps off the hold that repair at
global routing had left (run top-route-4: +10.8 ps at global route, +6.1 ps
routed). The top now repairs hold on its extracted wires after detailed
routing, with a margin of 5 ps, and with ``scan_en`` left free so that shift
paths and the scan enable's slew are repaired too. The five worst hold paths
after the fix are listed below.

.. table:: Worst hold paths, after

   =========  ================================================  ================================================
   Slack, ps  Start                                             End
   =========  ================================================  ================================================
   10.2       ``scan_in[56]``                                   ``u_apb_slave.state_q[1]`` (scan input)
   13.2       ``u_shrink.first_q[1]``                           ``u_drain_merge.g_buffer[1].slot_data_q[1][2]`` (scan input)
   13.4       ``u_lane_ingress.tail_data_q[402]``               ``u_lane_ingress.tail_data_q[274]`` (scan input)
   13.6       ``u_lane_ingress.head_valid_q[0]``                ``u_crossbar.g_bank[0].queue_data[3][17]`` (scan input)
   13.7       ``u_shrink.first_q[2]``                           ``u_axi_master.beats_left_q[2]`` (scan input)
   =========  ================================================  ================================================

After the fix the worst hold into a bank is +74.2 ps and out of a bank
+58.9 ps (``u_bank0/drain_data[75]`` to the drain buffer). The repair after
routing added 380 cells to the top.

3 Setup
=======

The ten worst setup paths of the layout after the fix are listed below, with
the units that they cross.

.. table:: Worst setup paths, after

   =========  ================================================  ================================================  ================================
   Slack, ps  Start                                             End                                               Units
   =========  ================================================  ================================================  ================================
   61.1       ``m_axi_wready``                                  ``u_axi_master.wdata_q[14]``                      port, AXI4 master
   64.8       ``m_axi_wready``                                  ``u_axi_master.wdata_q[10]``                      port, AXI4 master
   72.1       ``u_shrink.first_q[1]``                           ``u_axi_master.next_address_q[36]``               shrink, AXI4 master
   81.2       ``u_shrink.first_q[1]``                           ``u_axi_master.next_address_q[37]``               shrink, AXI4 master
   81.8       ``u_shrink.first_q[1]``                           ``u_axi_master.next_address_q[35]``               shrink, AXI4 master
   82.3       ``u_shrink.first_q[1]``                           ``u_axi_master.next_address_q[39]``               shrink, AXI4 master
   82.6       ``u_shrink.first_q[1]``                           ``u_axi_master.next_address_q[34]``               shrink, AXI4 master
   84.4       ``u_shrink.first_q[1]``                           ``u_axi_master.next_address_q[38]``               shrink, AXI4 master
   88.5       ``m_axi_wready``                                  ``u_axi_master.wdata_q[26]``                      port, AXI4 master
   110.6      ``u_shrink.first_q[1]``                           ``u_axi_master.next_address_q[32]``               shrink, AXI4 master
   =========  ================================================  ================================================  ================================

Before the fix the ten worst were all from ``m_axi_wready``, to the AXI4
master's write data and the staging SRAMs' enables, at +57.4 to +72.7 ps.
Every one of them lies in the drain and AXI4 logic at the east end of the
spine. None crosses the lane ingress or the group FIFO, so a region for those
units in the empty upper arm west of ``u_bank0`` would not shorten any of
them. The region was not tried.
