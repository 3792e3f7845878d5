Top, rounds two and three and its first whole sign-off (t2, t3)
================================================================

Rounds t2 and t3 laid the top out again on the routed partition's views, the
first (t2) on those of 02:39 and the last (t3) on those of 03:43 that passed
the partition's sign-off. The die is 494.2 x 291.6 um with the link engine's
quarter blocked, as the floorplan script derives it from the 112 x 122 um
partition.

Hold cells fell from 14,132 in t1 to about 2,700 in t2. The tree builder had
balanced each partition to the longest clock path in its timing model, which
left every top register late against the mean arrival at the partition's
registers. Each partition now gets a short chain of buffers beside its clock
pin that evens hold into and out of it, and each lane buffer has its own
clock buffer beside the macro. In t3 the input and salting registers take an
early branch of the tree, held within 45 ps of the mean arrival so that the
port skew stays inside its 50 ps bound, and the scan ports lost their setup
checks outside shift, with equivalence at ``scan_en`` 0 as the proof.

The whole sign-off of t3 (``SIGNOFF FAIL ddu_top-base: 24 passed``) passed
slack in every mode and corner, clocks, crossings, DRC, power, IR drop and the
partitions' own runs (levels)::

   setup_slack_ns 0.038967    hold_slack_ns 0.002158
   power_mw 291.4             ir_drop_pct 1.99 (limit 2)
   clock_latency_ns 0.531     clock_skew_ns 0.067

It failed five checks:

* structure, equiv and rtl: a tie cell that also drove constants kept the
  name of the scan port ``scan_out[56]`` when the scan output was released from
  it, so reading the DEF joins the two as fighting drivers, and
  ``u_port2.gen_port[0].record[30]`` reads the port. The flow now renames the
  net; the top has not been routed again since.
* routing: 269 M5 markers where top wires meet the partitions' north pin
  edges. The top routes against its own copy of the partition abstract, whose
  M5 cover is cut back beside each pin, while sign-off holds the wires to the
  published abstract. The published abstract needs windows at its pins.
* lvs: 1,300 n-wells reported with no tap, all near x = 431 um over partition
  3. The partition's own run passes this item; the cause in the merged GDS was
  not found in the time.

.. list-table::
   :header-rows: 1

   * - Figure
     - t1
     - t3 (sign-off)
   * - Setup WNS at SS (ps)
     - -15.2
     - +39.0
   * - Hold WNS at FF (ps)
     - +5.0
     - +2.2
   * - Hold cells
     - 14,132
     - about 2,700
   * - Cells placed
     - 48,343
     - 37,342
   * - Router markers at sign-off
     - not run
     - 269

Not run: a layout of the top after the tie net's rename, and the whole
sign-off of the top's ECO database.
