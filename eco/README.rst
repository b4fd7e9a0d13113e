Jerez-OGF ECOs
==============

This folder holds the changes that are made on the base's final database
rather than by rebuilding it. ``make eco`` runs ``eco.tcl``, the revision
that moves the measurement bus to the north edge, and ``eco.mk`` holds its
make rules and its checks (``make eco_equiv`` and ``make eco_clock``). The
integration notes (*Jerez-OGF integration notes*, section *ECO revision*)
give its pins, budgets and figures.

Metal-only changes
------------------

A change after tapeout that must keep the base layers (every cell, fill
cell and tap in its place) is made with the spare cells. The base carries 68
clusters of 11 cells, on a lattice of about 25 um over the core and one in
the middle of each bank channel (*Jerez-OGF specification*, section
*Spare cells*). In each cluster the ``TIELOx1`` drives the net
``spare_<cluster>_tie``, which holds every input of the cluster's gates low,
and every gate's output is open.

You make such a change as a script of its own in this folder, on a copy of
the final database, in this order:

#. Find the clusters nearest the logic that changes, by the names
   ``spare_<cluster>_<slot>_<cell>``, and choose the gates. A 2:1 mux is the
   ``AO22x1`` with one of the cluster's ``INVx1`` on the select.
#. Clear the do-not-touch mark of the chosen cells and of their cluster's
   tie net (``setDoNotTouch 0``), disconnect their inputs from the tie net,
   and connect their inputs and outputs to the changed nets. Inputs that the
   change leaves unused stay on the tie net.
#. Start an incremental global route, destroy the wires of every net whose
   pins changed (``odb::dbWire_destroy``), end the incremental route and run
   the detailed router. Place no cell and run no sizing or detailed
   placement, so that the base layers stay as they are.
#. Write the database, its DEF, netlist and GDS under a folder of its own,
   and give the change its own sign-off configuration with a ``[frozen]``
   table that keeps ``placement`` and ``base_layers`` and lists the changed
   nets' cells under ``except`` with the reason.

The change must be proved equal to its RTL patch, which also stands in this
folder, with the equivalence check of ``eco.mk`` pointed at its database.
