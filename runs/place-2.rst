place-2: macro hold buffers
===========================

The banks' and the table's view asks 50 ps of hold on every input. The
placement stage estimates the buffers that this costs: it repairs hold at the
FF corner in a trial, follows each of the 2,346 macro inputs back through the
new buffers, counts them, and takes the repair back. It does so twice: with
the ideal clocks of placement, and with 30 ps more hold uncertainty, the skew
expected between a bank and its loop registers once the tree is built.

::

   hold estimate: 122 of 2346 macro inputs miss hold with ideal clocks
   hold estimate: 310 buffers at macro inputs (310 in all) with ideal clocks, 1321 (12757 in all) with 30 ps of skew

Most macro inputs come through enough logic to need no buffer. The plan's
figure of 6,600 buffers assumed about three on each driven pin.

================================== ========= ==========
Figure                             Plan      place-2
================================== ========= ==========
Macro inputs that miss hold        all       122
Buffers, ideal clocks              6,600     310
Buffers, 30 ps of skew                       1,321
Area of the buffers (um2)          481       96
================================== ========= ==========

Decision
--------

The floorplan now counts 1,321 hold buffers at BUFx2 size, the figure with
30 ps of skew, in place of 6,600. The 12,757 buffers "in all" at 30 ps come
from applying that skew to every register pair, which the tree will not do,
so that figure is not used. The macro inputs are what the next runs watch:
place-6 found 1,319 and place-7 1,366, within 4% of the figure in use.

The estimate is only as good as the 30 ps figure. The clock tree stage must
report the real count at the banks.
