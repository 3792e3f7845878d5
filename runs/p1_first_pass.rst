Partition, first pass (p1)
==========================

The first full-size synthesis of the partition gave 28,518 cells and 8,078
flip-flops with ``SLOTS`` at 8, against the estimate of 25,000 cells. The 40-entry
input queue (1,960 flip-flops), the two output FIFOs with their registers
(2,652 after the FIFOs were deepened to six entries) and the sorter pipeline
(1,407) hold three quarters of the flip-flops. ``SLOTS`` stays at 8, because 4
would halve the sorter but double the sub-bucket reads per batch, and 16 would
double the banks and the sorter. The count is recorded as it stands. The flip-flops
need 14 scan chains of at most 600, so the partition declares 14.

The floorplan was sized for 48% placed utilization at 112 x 122 um. Placement at
SS with scan flops, clock gates, OCV and uncertainty reached a WNS of -6.3 ps,
within the 50 ps goal. After the clock tree, setup fell to -35 ps and after
routing to -29.3 ps, with every failing endpoint on a port path::

   Startpoint: u_im_out.out_data[0]$_DFF_P_
   Endpoint: im_data[0] (output port clocked by clk)
      233.9 ^ u_im_out.out_data[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       69.6  303.6 v u_im_out.out_data[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       18.5  322.1 ^ _28530_/Y (INVx8_ASAP7_75t_L)
       29.5  351.5 ^ output674/Y (BUFx12f_ASAP7_75t_L)
     -850.0  325.2   output external delay
             -29.3   slack (VIOLATED)

The 150 ps output budget counts from the mean clock arrival. With 30 ps of
uncertainty and the clock tree's own OCV, about 100 ps are left for the register
and the port buffer. ASAP7's flip-flops have only a QN output, so a register that
holds the port's value needs an inverter, which does not fit. The readies had the
same problem at their clock gates: the gate's clock pin runs about 100 ps ahead of
the registers and its enable needs 44 ps of setup inside the 250 ps budget, and
the ready also fed adders on the outstanding counts and FIFO pointers.

The fix is in the RTL: the registers that drive output ports hold the complement,
so the flip-flop's QN drives the port buffer, the output registers take a
load enable from the ready instead of a clock gate, and the ready only selects
between values computed from registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
   * - Cells after routing
     - 33,639 (3,942 buffers)
   * - Clock latency and skew at SS
     - 226.5 to 241.9 ps, 15.3 ps
   * - Routed setup WNS, TNS at SS
     - -29.3 ps, -5,024 ps
   * - Routed hold WNS at FF
     - -1.9 ps (no hold repair after routing)
   * - Global route overflow
     - 1 gcell edge above the bank row
   * - Router violations
     - 0
   * - Static drop at TT, 1.0 mW a bank
     - 0.81% VDD, 0.83% VSS

Not run in p1: the sign-off command's whole run, equivalence of the routed
netlist, and hold repair after detailed routing.
