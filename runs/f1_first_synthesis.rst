F1: first synthesis
===================

The RTL of commit bbe2e61 at ``TRACKER_DEPTH`` 48, synthesized by ``make synth`` (Yosys, SS Liberty of all three Vt flavours, flops held to DFFHQNx1 so that each has a scan twin).

.. code-block:: text

   100842 1.81E+04 cells
    18945 5.52E+03   DFFHQNx1_ASAP7_75t_L
      122   32.018   ICGx1_ASAP7_75t_R
       18 4.13E+03   fakeregfile_64x64
   Chip area for module '\dsb': 18089.260920

The flop count is close to the plan's 17,700. The cell count is about twice the planned 50,000: 10,095 inverters sit mostly behind the QN-only flops, ABC added about 10,300 buffers (removed at the floorplan and rebuffered by placement), and the remaining logic is about 62,000 cells against the plan's estimate of 29,500.
The specification's ceiling is 100,000 cells and the synthesized netlist may hold 1.5 times that, so the size check is not at risk, but the planned figure is missed.
``TRACKER_DEPTH`` stays at 48 for now. At 32 the tracker and its compares shrink by about a third, which takes off an estimated 10,000 to 15,000 cells and still leaves the count far above 50,000, while it also shortens the cluster reply allowance from 35 to 19 cycles (Specification, Tracker depth). The choice is left open until the RTL's timing changes settle the logic per entry.

The slowest path of the netlist, without wires, ran from ``u_rsp_sched.pick_index`` through a serial round-robin chain of OR gates to ``u_rsp_sched.entry_pointer``, 634 ps short. The scheduler was reworked before F2.
