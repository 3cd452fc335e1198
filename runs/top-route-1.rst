===============================================
top-route-1: first routed tops, and their fixes
===============================================

The top was taken through the clock tree, routing and GDS on the views of
lane-route-1, then of lane-route-2. Every build routed with no router
violation; the tree reached the lanes' clock pins at 0.89 to 0.97 ns and the
PHY's at 2.05 ns, against a register mean of 2.55 ns. The overflow beside the
PHY of top-place-3 did not return. Runs of the sign-off's timing checks, and
two whole runs that were stopped once they had failed, found five faults.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Fix
   * - ``electrical``: 258 ports meet logic with no buffer, because the
       stock port buffering is off at the top
     - a buffer at each port in the southern strip; the 160 pixel ports,
       which run straight to the lanes across the channel, stay listed
   * - Repair took some of those buffers out again (176 ports left)
     - the port and chain-port buffers are kept from repair
   * - ``electrical``: ``u_rate_b.read_data[21]`` drives 306.3 fF against
       300 fF, since the sign-off's slow extraction reads 12% more than the
       flow's
     - repair keeps 20% of each capacitance and slew limit in hand
   * - ``structure`` and ``equiv``: 46 loops and fighting drivers on the AHB
       outputs. An output port had been moved to a new net, and the netlist
       written from the layout gives the port's name to the old one
     - an output port keeps its net, and its driver moves to the new one
   * - ``antenna``: 7 nets into the far lanes at ratios up to 1,230 against
       200, which the router's own check passes
     - a diode beside each lane input driven from the top, placed after the
       repairs of global routing (568 diodes); placed before them, repair cut
       a buffer in between and 6 nets still failed

::

    fail nets: 7 nets break an antenna rule: net5765 on Metal3 at
      u_lane0/rate_rsp_data[40] (ratio 1230.56, at most 200.00), ...
    fail loop: 46 combinational loops not listed under [[allow]] what = "loop":
      (_13192_), (port_buffer_hrdata_0_), ...

The unread input ``htrans[0]`` was listed under ``[[allow]]``, because the
slave takes SEQ as NONSEQ.
