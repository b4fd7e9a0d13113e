bench-3: the three mends, failing before and passing after
==========================================================

The bench gained tests of three faults of the RTL of releases 1.0 to 1.4
(commit 1b8713c), each written from the interface and the specification,
and each was run on that RTL and on the mended RTL. The build is the one
that *Jerez-OGF verification* describes (with ``-O1`` and split output for
the runs before the mends), the clock gate model kept outside the
checkout.

- ``cdc`` now ends with 1,554 transfers (a ``STATUS`` write of 2, a
  ``TABLE_DATA`` write and a ``TABLE_DATA`` read, with ``TABLE_ADDR`` at
  0x15), each against an ``rst_n`` pulse of 16 or 100 cycles, the fall swept
  from 30 ns after the setup edge to 25 ns before it and the setup swept
  from 20 ns before the rise to 80 ns after it.
- ``window`` now also runs the ``drain`` case (shares that land on columns
  0 to 2 just before the drain reads them) and the four ``close`` frames
  (a fully occupied grid at close range, 1, 25, 66 and 78 fallbacks).

Before the mends, on commit 1b8713c, the pulsed transfers fired 844
checks::

   ERROR: 68074.0 ns TABLE_DATA write, rst_n low 16 cycles, setup edge -7.75 ns from the fall and -23.75 ns from the rise (last pclk edge before the fall): served twice, in entry 0x15 before the reset and in entry 0 after it
   ERROR: 67454.0 ns STATUS write, rst_n low 16 cycles, setup edge -7.75 ns from the fall ... : STATUS 00000000 after the pulse, CORE_RESET 0

Setups sampled while ``rst_n`` was low were served after the release into
entry 0 or cleared ``CORE_RESET`` (69 placements a kind with the 16-cycle
pulse, 57 with the 100-cycle pulse), and setups at the last ``pclk`` edge
before the fall were served twice (32 and 28), cleared ``CORE_RESET`` (35
and 31) or read entry 0 (35 and 31). The drain and close frames failed
too::

   ERROR: 34323.0 ns frame 1 bin (13,0) at edge 34324: got mo 0 mf 0 vr 0 vt 0 u 0, expected mo 217 mf 0 vr -128 vt 10 u 8
   ERROR: 32785.0 ns frame 1 bin (0,126) at edge 32786: got mo 256 ..., expected mo 254 ...

On the mended RTL every run passes, on the base RTL and on the changed
revisions' RTL with ``tb/ogf_tb_revision_m1.sv``. In signoff-16, on the RTL
of commit 725f4bf and its patched copies, sign-off's bench check passes its
16 items on every configuration, and the low-power revision's bench run
also checks every clock gate against its ungated registers.

The reference model's self-test has a new check, "window fallbacks drop
their share", which fails on the model's earlier rule (``OGF_MODEL_FAULT=
fallback-add`` puts it back)::

   window fallbacks drop their share FAIL (3, 20): got [93, 7, 0, -186, 0], expected [  62    7    0 -124    0]

Not checked at the ports, and listed as ``reset_transfer_unseen`` in
``tb/pending``: a ``TABLE_DATA`` read served twice across a pulse, and the
effect of a ``STATUS`` write served before it, which the reset undoes.
