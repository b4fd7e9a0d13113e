route-2: a buffer on every port
===============================

Cause
-----

The first full sign-off run, on the flow of route-1, failed its electrical
check on one item::

    fail port_buffers: 55 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 50 more

In route-1 the APB address inputs, among others, went straight into the
bridge's decode gates (``apb_paddr[10]`` fanned out to three of them), so
the top's driver saw several gate loads and a wire that depend on the
block's placement.

Fix
---

The placement stage now buffers every input and output port after global
placement and before the repair of slew, capacitance and fanout
(``buffer_ports -inputs -outputs``). The flow was then built again from
synthesis to GDS, with the same netlist and outline as route-1::

    [INFO RSZ-0027] Inserted 130 HB1xp67_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 87 HB1xp67_ASAP7_75t_SL output buffers.

``apb_paddr[10]`` now drives only its input buffer (``input5689``), which is
placed beside the pin.

Result
------

Placement met timing with a little more margin than route-1 (+22.4 ps
against +18.4 ps), and the clock tree stage started closer to closure
(-3.6 ps against -13.6 ps). On the extracted wires the worst setup slack is
3.9 ps lower than in route-1. The worst hold slack is 7.7 ps on ``pclk`` at
FF, which is met but 2.3 ps inside the 10 ps margin that the repair aims
for::

    route: timing on extracted wires
    worst slack max 16.6
    tns max 0.0
    worst slack min 7.7
    tns min 0.0
    route: ss clk latency over 14613 registers 301.9 to 320.0 ps, mean 310.3 ps, skew 18.1 ps
    route: ff clk latency over 14613 registers 169.0 to 181.0 ps, mean 174.1 ps, skew 12.0 ps
    route: 0 router violations

Timing is as in the tables of this folder: SS for setup and FF for hold,
5% OCV, ideal clocks at placement and propagated clocks after the tree.

=================================== ================= =================
Figure                              route-1           route-2
=================================== ================= =================
Die (um)                            225.504 x 142.560 225.504 x 142.560
Core (um)                           221.184 x 138.240 221.184 x 138.240
Port buffers                        0                 217
*Placement*
Setup WNS, clk (ps)                 +18.4             +22.4
Setup TNS (ps)                      0                 0
Hold WNS, unrepaired (ps)           -5.2              -4.5
Congested gcells                    30                33
Instances                           74,723            75,096
Design area (um2)                   16,190            16,223
*Clock tree, estimated wires*
Setup WNS at SS, before repair (ps) -13.6             -3.6
Hold WNS at FF, before repair (ps)  -35.1             -22.6
Setup WNS at SS (ps)                +18.4             +17.1
Setup WNS at FF (ps)                +311.4            +299.4
Hold WNS at SS (ps)                 +23.9             +23.3
Hold WNS at FF (ps)                 +10.0             +10.0
Insertion delay, mean SS (ps)       303.8             314.4
Skew at the registers, SS/FF (ps)   15.2 / 17.4       16.6 / 17.7
Tree buffers                        475               483
Hold buffers added                  1,725             1,777
Instances                           76,939            77,255
*Routing, extracted wires*
Overflowing gcell edges             58                62
Hold buffers added on global routes 630               823
Setup WNS at SS (ps)                +20.5             +16.6
Setup WNS at FF (ps)                +299.6            +285.7
Setup TNS (ps)                      0                 0
Hold WNS at SS, clk (ps)            +23.9             +22.9
Hold WNS at FF, clk (ps)            +9.4              +9.0
Hold WNS at FF, pclk (ps)           +10.6             +7.7
Insertion delay, mean SS (ps)       300.9             310.3
Skew at the registers, SS/FF (ps)   28.4 / 17.5       18.1 / 12.0
Router violations                   0                 0
Signal wiring (um)                  539,219           541,229
Hold buffers in the layout          2,392             2,642
Hold buffers at macro inputs        1,298             1,296
Instances, before fill              77,571            78,079
Design area (um2)                   16,440            16,443
Utilization of the core             53.8%             53.8%
=================================== ================= =================

The hold buffers in the layout are the cells named by the hold repair in
the routed DEF, and those at macro inputs are the ones among them that
drive a pin of a bank or of the table. Counted the same way, route-2 has 42
of them after placement and 1,293 after the clock tree. The clock tree holds
362 BUFx8, 77 BUFx12 and 44 BUFx4. The first detailed-route pass left
6,062 violations, and the router cleared them all in four rounds and its
final check. The finishing stage placed 462,925 filler cells.

Not checked
-----------

- The sign-off run on route-2 had not finished when this record was written,
  so it is not yet known whether the port_buffers item passes.
- The SLVT share was not counted again, although the port buffers are
  inserted as SLVT cells, and the clock report and snapshot were not run on
  route-2. The clock tree differs from route-1 (483 buffers against 475), so
  a snapshot taken on route-1 no longer applies.
- Static IR drop was not run on the routed layout. The grid is that of ir-2.
- The floorplan check was not run for this record. On the routed DEF it
  stops for the reason given in route-1.
