ECO method, dry run (e1)
========================

The timing ECO to 0.952 ns was tried on the routed bases as they stood while
the base flows were still being closed: the partition base of 02:51 and the
top base of 02:55. It decided that one round of sizing and threshold-voltage
swaps fits well inside the allowance of 3% of each level's instances. The
figures are from the flow's own reports and from sign-off runs of the ECO
variant on that partition; they are not the figures of the final bases.

The round repairs setup with sizes and Vt swaps only, then swaps cells one
flavour faster along the paths that still miss, and adds buffers only where
both fall short. Unchanged cells are locked during legalization, so only
resized and new cells move, and only nets whose pins changed or moved are
routed again. On the first top base the stock repair stalled on its worst
endpoint and left register paths at -28 ps; the scripted swap pass alone
closed that base to +0.4 ps with 54 swaps.

.. list-table::
   :header-rows: 1

   * - Figure at 0.952 ns, SS
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Setup WNS (ps)
     - -50.7
     - -0.0
     - -20.3
     - +6.0
   * - Setup TNS (ps)
     - -12,929
     - -0.0
     - -209.3
     - 0
   * - Hold WNS at FF (ps)
     - -2.4
     - -1.4
     - -3.5
     - +3.3
   * - Instances changed
     -
     - 229 of 34,577 (0.66%)
     -
     - 53 of 36,895 (0.14%)

On the partition the 229 changes were 107 resizes and 122 Vt swaps, with one
cell moved, and SLVT rose to 0.4% of cells. Sign-off of the ECO variant on
that database passed slack (setup +0.9 ps, hold +3.1 ps), sdc and frozen,
and equivalence proved the ECO netlist equal to the RTL. The one endpoint
left in the flow's report, ``im_data[17]``, is a port path through a frozen
register and port buffer that reads the same at 1.000 ns.

Two faults were found on the way: the base DEF gave a clock buffer and its net
one name, which stopped the frozen check (fixed in the base flow), and filler
placement needed the SLVT fillers once SLVT cells appeared.

Not run in e1: the whole sign-off of either ECO database, and any round on
the final bases.
