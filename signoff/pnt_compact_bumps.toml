# Fersmite-PNT, compact outline: the chip's bumps over the block, which feed the static IR drop

# The same 50 um bump pitch for each rail, with the two rails offset by half a pitch, as over the
# released outline, and the same M9 strap positions. The bumps that fall off the 151.9 x 197.4 um
# die are left out. Each bump is a 16 um pad over one M9 strap of its net, taken as five points
# along that strap.
[power]
sources.VDD = [
  ["M9", 10.36, 22.0], ["M9", 10.36, 26.0], ["M9", 10.36, 30.0], ["M9", 10.36, 34.0], ["M9", 10.36, 38.0],
  ["M9", 10.36, 72.0], ["M9", 10.36, 76.0], ["M9", 10.36, 80.0], ["M9", 10.36, 84.0], ["M9", 10.36, 88.0],
  ["M9", 10.36, 122.0], ["M9", 10.36, 126.0], ["M9", 10.36, 130.0], ["M9", 10.36, 134.0], ["M9", 10.36, 138.0],
  ["M9", 10.36, 172.0], ["M9", 10.36, 176.0], ["M9", 10.36, 180.0], ["M9", 10.36, 184.0], ["M9", 10.36, 188.0],
  ["M9", 60.36, 22.0], ["M9", 60.36, 26.0], ["M9", 60.36, 30.0], ["M9", 60.36, 34.0], ["M9", 60.36, 38.0],
  ["M9", 60.36, 72.0], ["M9", 60.36, 76.0], ["M9", 60.36, 80.0], ["M9", 60.36, 84.0], ["M9", 60.36, 88.0],
  ["M9", 60.36, 122.0], ["M9", 60.36, 126.0], ["M9", 60.36, 130.0], ["M9", 60.36, 134.0], ["M9", 60.36, 138.0],
  ["M9", 60.36, 172.0], ["M9", 60.36, 176.0], ["M9", 60.36, 180.0], ["M9", 60.36, 184.0], ["M9", 60.36, 188.0],
  ["M9", 110.36, 22.0], ["M9", 110.36, 26.0], ["M9", 110.36, 30.0], ["M9", 110.36, 34.0], ["M9", 110.36, 38.0],
  ["M9", 110.36, 72.0], ["M9", 110.36, 76.0], ["M9", 110.36, 80.0], ["M9", 110.36, 84.0], ["M9", 110.36, 88.0],
  ["M9", 110.36, 122.0], ["M9", 110.36, 126.0], ["M9", 110.36, 130.0], ["M9", 110.36, 134.0], ["M9", 110.36, 138.0],
  ["M9", 110.36, 172.0], ["M9", 110.36, 176.0], ["M9", 110.36, 180.0], ["M9", 110.36, 184.0], ["M9", 110.36, 188.0],
]
sources.VSS = [
  ["M9", 32.16, 47.0], ["M9", 32.16, 51.0], ["M9", 32.16, 55.0], ["M9", 32.16, 59.0], ["M9", 32.16, 63.0],
  ["M9", 32.16, 97.0], ["M9", 32.16, 101.0], ["M9", 32.16, 105.0], ["M9", 32.16, 109.0], ["M9", 32.16, 113.0],
  ["M9", 32.16, 147.0], ["M9", 32.16, 151.0], ["M9", 32.16, 155.0], ["M9", 32.16, 159.0], ["M9", 32.16, 163.0],
  ["M9", 82.16, 47.0], ["M9", 82.16, 51.0], ["M9", 82.16, 55.0], ["M9", 82.16, 59.0], ["M9", 82.16, 63.0],
  ["M9", 82.16, 97.0], ["M9", 82.16, 101.0], ["M9", 82.16, 105.0], ["M9", 82.16, 109.0], ["M9", 82.16, 113.0],
  ["M9", 82.16, 147.0], ["M9", 82.16, 151.0], ["M9", 82.16, 155.0], ["M9", 82.16, 159.0], ["M9", 82.16, 163.0],
  ["M9", 132.16, 47.0], ["M9", 132.16, 51.0], ["M9", 132.16, 55.0], ["M9", 132.16, 59.0], ["M9", 132.16, 63.0],
  ["M9", 132.16, 97.0], ["M9", 132.16, 101.0], ["M9", 132.16, 105.0], ["M9", 132.16, 109.0], ["M9", 132.16, 113.0],
  ["M9", 132.16, 147.0], ["M9", 132.16, 151.0], ["M9", 132.16, 155.0], ["M9", 132.16, 159.0], ["M9", 132.16, 163.0],
]
