Macro pin channels
==================

The first floorplan gave each face-to-face macro pair a shared pin channel of about 50 um. With 50 um channels, a trial global route of the placed design overflowed by 12,910 tracks, mostly at the mouths of the coefficient stack's channels and in the DAQ corridor beside them. The 64-bit macros bring 64 read-data pins, 64 write-data pins and 64 mask pins each into one channel, and the capture registers sit there as well.

We widened the channels to 60 um in the west column and 100 um in the north-east stack. The same trial global route then overflowed by 149 tracks (122 of them on Metal2), which detailed routing can absorb. The outline did not change, since the column and the stack still fit with room to spare (*Track fitter floorplan* has the sizes).

========================= =========== ============
Run                       Channels    GR overflow
========================= =========== ============
place, 19c910e            50 / 50 um  12,910
place, 2c11d7a            60 / 100 um 149
========================= =========== ============

The change is entered in *Track fitter specification*, Floorplan, and in *Track fitter design review*.
