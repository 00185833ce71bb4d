Render and scan wires of the far partitions
===========================================

Run 4 was the first clean build after the top's scan chains were raised from 6 to 15, so
that every top chain stays at most 600 flops. It missed at placement by 68.4 ps, and the
floorplan check failed the E7 render path.

.. list-table::
   :header-rows: 1

   * - Path
     - Run 4 slack (ps)
     - Run 5 slack (ps)
   * - ``u_part1`` to ``scan_out[13]``
     - -68.4
     - met
   * - ``rc7_ready`` into ``u_part7``
     - -56.7
     - met
   * - ``scan_in[14]`` into ``u_part1``
     - -36.8
     - met
   * - ``u_part7`` to ``rc7_data[38]`` (E7 render path)
     - -28.0
     - +107.8
   * - worst of the top
     - -68.4
     - -5.5

Two causes were found in the reports. First, repair had added four buffers between the fixed
repeaters of ``rc7_data[38]``, in series with them, which took the path from 421 ps (its
neighbour ``rc7_data[32]``, untouched) to 551 ps::

    166.6  166.6 v u_part7/rc_data[38] (bin_engine)
     33.3  200.0 v rebuffer12836/Y (BUFx6f_ASAP7_75t_L)
     40.3  240.2 v repeater_rc7_data_38_2/Y (BUFx6f_ASAP7_75t_R)
     50.0  290.2 v rebuffer7857/Y (BUFx6f_ASAP7_75t_L)
    ...
     56.9  551.1 v rc7_data[38] (out)

The repeaters were kept from repair but their nets were not. The nets between them are now
kept too. Second, the partition's scan ports had 40% budgets, the same as the top's, although
their wires run from the partition to the top edge over the partitions above. The partition
drove ``scan_out`` from a scan flop's QN with no buffer (266 ps into 32 fF). The partition's
scan ports now have 70% budgets and the partition repairs setup after ``repair_design``, so it
buffers them.

Run 5 is the clean build with both fixes; its figures are in :doc:`trial_netlist`.
