Trial synthesis of the tap count
================================

The first synthesis of the full RTL at TAPS = 4 gave 34,409 cells, under the
planned 37,000. The joiner holds most of the logic, and each tap adds eight
multipliers and the coefficient table's column, so the count was taken at
every allowed setting. The runs used the synthesis script with only the
``TAPS`` parameter changed, at ss_100C_1v60 with dclk at 12.698 ns, on the
RTL of commit 5361a57 (TAPS 3, 5 and 6) and of commit 88d0382 (TAPS 4,
again). Cells include registers and exclude nothing.

=====  ======  =========  ===============  =====================
TAPS   Cells   Registers  Area (um2)       Slack by estimate (ns)
=====  ======  =========  ===============  =====================
3      30,802  6,130      2,593,250        0.20
4      34,409  6,650      2,628,110        0.07
4      34,671  6,782      2,632,250        (commit 88d0382)
5      38,195  7,170      2,664,284        0.11
6      41,619  7,690      2,698,352        0.09
=====  ======  =========  ===============  =====================

The area includes the eight macros (2,276,308 um2). TAPS = 5 comes nearest
37,000 cells (3% over, against 7% under at TAPS = 4), so the block is built
with five taps per lane. The taps then sit at offsets -1 to +3 around each
sample, and the three-word window still covers every shift.
