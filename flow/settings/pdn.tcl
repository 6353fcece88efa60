# M5 and M6 straps sit just under the 25% track share. M7 carries a bundle of VDD and VSS straps at every bump
# column, and each bump feeds every strap of its net under its pad.
set rail_width 0.018
set strap {
    M5 {width 0.600 spacing 0.120 pitch 6.048 offset 0.585}
    M6 {width 0.544 spacing 0.072 pitch 5.504 offset 0.484}
}
set bump_pitch 60.0
set bump_pad 16.0
set bump_strap_width 0.544

# M7 bundles, one per bump column from west to east: straps, straps of the net whose bump sits at the column's
# middle row, and strap pitch. That net has one bump in the column and carries the column's current up to 86 um
# along M7, while the other net has a bump at each end, so the middle-row net takes most of the straps. The
# bundles stay under the 16 um pad (outermost centre 7.74 um from the column). 0.544 um is the widest M6 and M7
# strap that the width table allows, and 0.704 um the closest pitch at which the grid keeps every strap.
# Run ir-5 (release 1.1, eight pairs per column): VSS 22.1 mV at the east edge of the move-queue macro, VDD
# 17.8 mV, with the macros at their Liberty power plus the limits' macro_mw. Run ir-6 (the same placement and
# routing, grid rebuilt by the same procedure): 18 10, 20 12, 23 17 give VSS 17.5 mV and VDD 16.8 mV at M7 share 23.9%.
set bump_bundles {
    {18 10 0.768}
    {20 12 0.768}
    {23 17 0.704}
}
set track_share_limit 0.25

# rail stacks
# The stacks from the rails to M5 have one cut and one M3 pad on every other M3 track, so each M5 strap must be
# centred on an M3 track. That sets the spacing of a pair to 0.120 um and the offset to 0.585 um. The offsets next to
# it on the track grid put a VDD strap 7 nm over a data macro's M4 pin (0.621 um) or clip the VSS stacks at the west
# edge of a canyon (0.549 um).
set rail_stack_cut_pitch 0.072
