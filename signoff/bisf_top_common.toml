# the top's sign-off settings that every speed grade shares; signoff/bisf_top.toml
# (the specification's 1.0 GHz) and signoff/bisf_top_1g1.toml (the 1.1 GHz grade)
# include this file beside their limits and their design file
patience = 4

# the project's models: a write replaces the word, and fakeram7_64x256 ships none
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.sv"]

# the hardened slice, placed eight times
[[macro]]
name = "bisf_slice"
lef = "$flow/bisf_slice/views/bisf_slice.lef"
lib = { slow = "$flow/bisf_slice/views/bisf_slice_slow.lib", fast = "$flow/bisf_slice/views/bisf_slice_fast.lib", typical = "$flow/bisf_slice/views/bisf_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, through the top's segment and each slice's chain, whose scan inputs are rewired then"

# bump pads: written by scripts/bump_sources.py
# each rail is fed at 16 um bump pads on a 50 um pitch (VDD columns at
# x = 25 + 50 i um, VSS at x = 50 + 50 i, rows at y = 20 + 50 j). Two M9
# straps lie under each pad column, and each strap takes four points under
# the pad, so that the pad's current enters over its whole 16 um.
[power.sources]
VDD = [
  ["M9", 19.0, 14.0], ["M9", 19.0, 18.0], ["M9", 19.0, 22.0], ["M9", 19.0, 26.0], ["M9", 31.0, 14.0], ["M9", 31.0, 18.0],
  ["M9", 31.0, 22.0], ["M9", 31.0, 26.0], ["M9", 19.0, 64.0], ["M9", 19.0, 68.0], ["M9", 19.0, 72.0], ["M9", 19.0, 76.0],
  ["M9", 31.0, 64.0], ["M9", 31.0, 68.0], ["M9", 31.0, 72.0], ["M9", 31.0, 76.0], ["M9", 19.0, 114.0], ["M9", 19.0, 118.0],
  ["M9", 19.0, 122.0], ["M9", 19.0, 126.0], ["M9", 31.0, 114.0], ["M9", 31.0, 118.0], ["M9", 31.0, 122.0], ["M9", 31.0, 126.0],
  ["M9", 19.0, 164.0], ["M9", 19.0, 168.0], ["M9", 19.0, 172.0], ["M9", 19.0, 176.0], ["M9", 31.0, 164.0], ["M9", 31.0, 168.0],
  ["M9", 31.0, 172.0], ["M9", 31.0, 176.0], ["M9", 19.0, 214.0], ["M9", 19.0, 218.0], ["M9", 19.0, 222.0], ["M9", 19.0, 226.0],
  ["M9", 31.0, 214.0], ["M9", 31.0, 218.0], ["M9", 31.0, 222.0], ["M9", 31.0, 226.0], ["M9", 19.0, 264.0], ["M9", 19.0, 268.0],
  ["M9", 19.0, 272.0], ["M9", 19.0, 276.0], ["M9", 31.0, 264.0], ["M9", 31.0, 268.0], ["M9", 31.0, 272.0], ["M9", 31.0, 276.0],
  ["M9", 19.0, 314.0], ["M9", 19.0, 318.0], ["M9", 19.0, 322.0], ["M9", 19.0, 326.0], ["M9", 31.0, 314.0], ["M9", 31.0, 318.0],
  ["M9", 31.0, 322.0], ["M9", 31.0, 326.0], ["M9", 69.0, 14.0], ["M9", 69.0, 18.0], ["M9", 69.0, 22.0], ["M9", 69.0, 26.0],
  ["M9", 81.0, 14.0], ["M9", 81.0, 18.0], ["M9", 81.0, 22.0], ["M9", 81.0, 26.0], ["M9", 69.0, 64.0], ["M9", 69.0, 68.0],
  ["M9", 69.0, 72.0], ["M9", 69.0, 76.0], ["M9", 81.0, 64.0], ["M9", 81.0, 68.0], ["M9", 81.0, 72.0], ["M9", 81.0, 76.0],
  ["M9", 69.0, 114.0], ["M9", 69.0, 118.0], ["M9", 69.0, 122.0], ["M9", 69.0, 126.0], ["M9", 81.0, 114.0], ["M9", 81.0, 118.0],
  ["M9", 81.0, 122.0], ["M9", 81.0, 126.0], ["M9", 69.0, 164.0], ["M9", 69.0, 168.0], ["M9", 69.0, 172.0], ["M9", 69.0, 176.0],
  ["M9", 81.0, 164.0], ["M9", 81.0, 168.0], ["M9", 81.0, 172.0], ["M9", 81.0, 176.0], ["M9", 69.0, 214.0], ["M9", 69.0, 218.0],
  ["M9", 69.0, 222.0], ["M9", 69.0, 226.0], ["M9", 81.0, 214.0], ["M9", 81.0, 218.0], ["M9", 81.0, 222.0], ["M9", 81.0, 226.0],
  ["M9", 69.0, 264.0], ["M9", 69.0, 268.0], ["M9", 69.0, 272.0], ["M9", 69.0, 276.0], ["M9", 81.0, 264.0], ["M9", 81.0, 268.0],
  ["M9", 81.0, 272.0], ["M9", 81.0, 276.0], ["M9", 69.0, 314.0], ["M9", 69.0, 318.0], ["M9", 69.0, 322.0], ["M9", 69.0, 326.0],
  ["M9", 81.0, 314.0], ["M9", 81.0, 318.0], ["M9", 81.0, 322.0], ["M9", 81.0, 326.0], ["M9", 119.0, 14.0], ["M9", 119.0, 18.0],
  ["M9", 119.0, 22.0], ["M9", 119.0, 26.0], ["M9", 131.0, 14.0], ["M9", 131.0, 18.0], ["M9", 131.0, 22.0], ["M9", 131.0, 26.0],
  ["M9", 119.0, 64.0], ["M9", 119.0, 68.0], ["M9", 119.0, 72.0], ["M9", 119.0, 76.0], ["M9", 131.0, 64.0], ["M9", 131.0, 68.0],
  ["M9", 131.0, 72.0], ["M9", 131.0, 76.0], ["M9", 119.0, 114.0], ["M9", 119.0, 118.0], ["M9", 119.0, 122.0], ["M9", 119.0, 126.0],
  ["M9", 131.0, 114.0], ["M9", 131.0, 118.0], ["M9", 131.0, 122.0], ["M9", 131.0, 126.0], ["M9", 119.0, 164.0], ["M9", 119.0, 168.0],
  ["M9", 119.0, 172.0], ["M9", 119.0, 176.0], ["M9", 131.0, 164.0], ["M9", 131.0, 168.0], ["M9", 131.0, 172.0], ["M9", 131.0, 176.0],
  ["M9", 119.0, 214.0], ["M9", 119.0, 218.0], ["M9", 119.0, 222.0], ["M9", 119.0, 226.0], ["M9", 131.0, 214.0], ["M9", 131.0, 218.0],
  ["M9", 131.0, 222.0], ["M9", 131.0, 226.0], ["M9", 119.0, 264.0], ["M9", 119.0, 268.0], ["M9", 119.0, 272.0], ["M9", 119.0, 276.0],
  ["M9", 131.0, 264.0], ["M9", 131.0, 268.0], ["M9", 131.0, 272.0], ["M9", 131.0, 276.0], ["M9", 119.0, 314.0], ["M9", 119.0, 318.0],
  ["M9", 119.0, 322.0], ["M9", 119.0, 326.0], ["M9", 131.0, 314.0], ["M9", 131.0, 318.0], ["M9", 131.0, 322.0], ["M9", 131.0, 326.0],
  ["M9", 169.0, 14.0], ["M9", 169.0, 18.0], ["M9", 169.0, 22.0], ["M9", 169.0, 26.0], ["M9", 181.0, 14.0], ["M9", 181.0, 18.0],
  ["M9", 181.0, 22.0], ["M9", 181.0, 26.0], ["M9", 169.0, 64.0], ["M9", 169.0, 68.0], ["M9", 169.0, 72.0], ["M9", 169.0, 76.0],
  ["M9", 181.0, 64.0], ["M9", 181.0, 68.0], ["M9", 181.0, 72.0], ["M9", 181.0, 76.0], ["M9", 169.0, 114.0], ["M9", 169.0, 118.0],
  ["M9", 169.0, 122.0], ["M9", 169.0, 126.0], ["M9", 181.0, 114.0], ["M9", 181.0, 118.0], ["M9", 181.0, 122.0], ["M9", 181.0, 126.0],
  ["M9", 169.0, 164.0], ["M9", 169.0, 168.0], ["M9", 169.0, 172.0], ["M9", 169.0, 176.0], ["M9", 181.0, 164.0], ["M9", 181.0, 168.0],
  ["M9", 181.0, 172.0], ["M9", 181.0, 176.0], ["M9", 169.0, 214.0], ["M9", 169.0, 218.0], ["M9", 169.0, 222.0], ["M9", 169.0, 226.0],
  ["M9", 181.0, 214.0], ["M9", 181.0, 218.0], ["M9", 181.0, 222.0], ["M9", 181.0, 226.0], ["M9", 169.0, 264.0], ["M9", 169.0, 268.0],
  ["M9", 169.0, 272.0], ["M9", 169.0, 276.0], ["M9", 181.0, 264.0], ["M9", 181.0, 268.0], ["M9", 181.0, 272.0], ["M9", 181.0, 276.0],
  ["M9", 169.0, 314.0], ["M9", 169.0, 318.0], ["M9", 169.0, 322.0], ["M9", 169.0, 326.0], ["M9", 181.0, 314.0], ["M9", 181.0, 318.0],
  ["M9", 181.0, 322.0], ["M9", 181.0, 326.0], ["M9", 219.0, 14.0], ["M9", 219.0, 18.0], ["M9", 219.0, 22.0], ["M9", 219.0, 26.0],
  ["M9", 231.0, 14.0], ["M9", 231.0, 18.0], ["M9", 231.0, 22.0], ["M9", 231.0, 26.0], ["M9", 219.0, 64.0], ["M9", 219.0, 68.0],
  ["M9", 219.0, 72.0], ["M9", 219.0, 76.0], ["M9", 231.0, 64.0], ["M9", 231.0, 68.0], ["M9", 231.0, 72.0], ["M9", 231.0, 76.0],
  ["M9", 219.0, 114.0], ["M9", 219.0, 118.0], ["M9", 219.0, 122.0], ["M9", 219.0, 126.0], ["M9", 231.0, 114.0], ["M9", 231.0, 118.0],
  ["M9", 231.0, 122.0], ["M9", 231.0, 126.0], ["M9", 219.0, 164.0], ["M9", 219.0, 168.0], ["M9", 219.0, 172.0], ["M9", 219.0, 176.0],
  ["M9", 231.0, 164.0], ["M9", 231.0, 168.0], ["M9", 231.0, 172.0], ["M9", 231.0, 176.0], ["M9", 219.0, 214.0], ["M9", 219.0, 218.0],
  ["M9", 219.0, 222.0], ["M9", 219.0, 226.0], ["M9", 231.0, 214.0], ["M9", 231.0, 218.0], ["M9", 231.0, 222.0], ["M9", 231.0, 226.0],
  ["M9", 219.0, 264.0], ["M9", 219.0, 268.0], ["M9", 219.0, 272.0], ["M9", 219.0, 276.0], ["M9", 231.0, 264.0], ["M9", 231.0, 268.0],
  ["M9", 231.0, 272.0], ["M9", 231.0, 276.0], ["M9", 219.0, 314.0], ["M9", 219.0, 318.0], ["M9", 219.0, 322.0], ["M9", 219.0, 326.0],
  ["M9", 231.0, 314.0], ["M9", 231.0, 318.0], ["M9", 231.0, 322.0], ["M9", 231.0, 326.0], ["M9", 269.0, 14.0], ["M9", 269.0, 18.0],
  ["M9", 269.0, 22.0], ["M9", 269.0, 26.0], ["M9", 281.0, 14.0], ["M9", 281.0, 18.0], ["M9", 281.0, 22.0], ["M9", 281.0, 26.0],
  ["M9", 269.0, 64.0], ["M9", 269.0, 68.0], ["M9", 269.0, 72.0], ["M9", 269.0, 76.0], ["M9", 281.0, 64.0], ["M9", 281.0, 68.0],
  ["M9", 281.0, 72.0], ["M9", 281.0, 76.0], ["M9", 269.0, 114.0], ["M9", 269.0, 118.0], ["M9", 269.0, 122.0], ["M9", 269.0, 126.0],
  ["M9", 281.0, 114.0], ["M9", 281.0, 118.0], ["M9", 281.0, 122.0], ["M9", 281.0, 126.0], ["M9", 269.0, 164.0], ["M9", 269.0, 168.0],
  ["M9", 269.0, 172.0], ["M9", 269.0, 176.0], ["M9", 281.0, 164.0], ["M9", 281.0, 168.0], ["M9", 281.0, 172.0], ["M9", 281.0, 176.0],
  ["M9", 269.0, 214.0], ["M9", 269.0, 218.0], ["M9", 269.0, 222.0], ["M9", 269.0, 226.0], ["M9", 281.0, 214.0], ["M9", 281.0, 218.0],
  ["M9", 281.0, 222.0], ["M9", 281.0, 226.0], ["M9", 269.0, 264.0], ["M9", 269.0, 268.0], ["M9", 269.0, 272.0], ["M9", 269.0, 276.0],
  ["M9", 281.0, 264.0], ["M9", 281.0, 268.0], ["M9", 281.0, 272.0], ["M9", 281.0, 276.0], ["M9", 269.0, 314.0], ["M9", 269.0, 318.0],
  ["M9", 269.0, 322.0], ["M9", 269.0, 326.0], ["M9", 281.0, 314.0], ["M9", 281.0, 318.0], ["M9", 281.0, 322.0], ["M9", 281.0, 326.0],
  ["M9", 319.0, 14.0], ["M9", 319.0, 18.0], ["M9", 319.0, 22.0], ["M9", 319.0, 26.0], ["M9", 331.0, 14.0], ["M9", 331.0, 18.0],
  ["M9", 331.0, 22.0], ["M9", 331.0, 26.0], ["M9", 319.0, 64.0], ["M9", 319.0, 68.0], ["M9", 319.0, 72.0], ["M9", 319.0, 76.0],
  ["M9", 331.0, 64.0], ["M9", 331.0, 68.0], ["M9", 331.0, 72.0], ["M9", 331.0, 76.0], ["M9", 319.0, 114.0], ["M9", 319.0, 118.0],
  ["M9", 319.0, 122.0], ["M9", 319.0, 126.0], ["M9", 331.0, 114.0], ["M9", 331.0, 118.0], ["M9", 331.0, 122.0], ["M9", 331.0, 126.0],
  ["M9", 319.0, 164.0], ["M9", 319.0, 168.0], ["M9", 319.0, 172.0], ["M9", 319.0, 176.0], ["M9", 331.0, 164.0], ["M9", 331.0, 168.0],
  ["M9", 331.0, 172.0], ["M9", 331.0, 176.0], ["M9", 319.0, 214.0], ["M9", 319.0, 218.0], ["M9", 319.0, 222.0], ["M9", 319.0, 226.0],
  ["M9", 331.0, 214.0], ["M9", 331.0, 218.0], ["M9", 331.0, 222.0], ["M9", 331.0, 226.0], ["M9", 319.0, 264.0], ["M9", 319.0, 268.0],
  ["M9", 319.0, 272.0], ["M9", 319.0, 276.0], ["M9", 331.0, 264.0], ["M9", 331.0, 268.0], ["M9", 331.0, 272.0], ["M9", 331.0, 276.0],
  ["M9", 319.0, 314.0], ["M9", 319.0, 318.0], ["M9", 319.0, 322.0], ["M9", 319.0, 326.0], ["M9", 331.0, 314.0], ["M9", 331.0, 318.0],
  ["M9", 331.0, 322.0], ["M9", 331.0, 326.0], ["M9", 369.0, 14.0], ["M9", 369.0, 18.0], ["M9", 369.0, 22.0], ["M9", 369.0, 26.0],
  ["M9", 381.0, 14.0], ["M9", 381.0, 18.0], ["M9", 381.0, 22.0], ["M9", 381.0, 26.0], ["M9", 369.0, 64.0], ["M9", 369.0, 68.0],
  ["M9", 369.0, 72.0], ["M9", 369.0, 76.0], ["M9", 381.0, 64.0], ["M9", 381.0, 68.0], ["M9", 381.0, 72.0], ["M9", 381.0, 76.0],
  ["M9", 369.0, 114.0], ["M9", 369.0, 118.0], ["M9", 369.0, 122.0], ["M9", 369.0, 126.0], ["M9", 381.0, 114.0], ["M9", 381.0, 118.0],
  ["M9", 381.0, 122.0], ["M9", 381.0, 126.0], ["M9", 369.0, 164.0], ["M9", 369.0, 168.0], ["M9", 369.0, 172.0], ["M9", 369.0, 176.0],
  ["M9", 381.0, 164.0], ["M9", 381.0, 168.0], ["M9", 381.0, 172.0], ["M9", 381.0, 176.0], ["M9", 369.0, 214.0], ["M9", 369.0, 218.0],
  ["M9", 369.0, 222.0], ["M9", 369.0, 226.0], ["M9", 381.0, 214.0], ["M9", 381.0, 218.0], ["M9", 381.0, 222.0], ["M9", 381.0, 226.0],
  ["M9", 369.0, 264.0], ["M9", 369.0, 268.0], ["M9", 369.0, 272.0], ["M9", 369.0, 276.0], ["M9", 381.0, 264.0], ["M9", 381.0, 268.0],
  ["M9", 381.0, 272.0], ["M9", 381.0, 276.0], ["M9", 369.0, 314.0], ["M9", 369.0, 318.0], ["M9", 369.0, 322.0], ["M9", 369.0, 326.0],
  ["M9", 381.0, 314.0], ["M9", 381.0, 318.0], ["M9", 381.0, 322.0], ["M9", 381.0, 326.0], ["M9", 419.0, 14.0], ["M9", 419.0, 18.0],
  ["M9", 419.0, 22.0], ["M9", 419.0, 26.0], ["M9", 431.0, 14.0], ["M9", 431.0, 18.0], ["M9", 431.0, 22.0], ["M9", 431.0, 26.0],
  ["M9", 419.0, 64.0], ["M9", 419.0, 68.0], ["M9", 419.0, 72.0], ["M9", 419.0, 76.0], ["M9", 431.0, 64.0], ["M9", 431.0, 68.0],
  ["M9", 431.0, 72.0], ["M9", 431.0, 76.0], ["M9", 419.0, 114.0], ["M9", 419.0, 118.0], ["M9", 419.0, 122.0], ["M9", 419.0, 126.0],
  ["M9", 431.0, 114.0], ["M9", 431.0, 118.0], ["M9", 431.0, 122.0], ["M9", 431.0, 126.0], ["M9", 419.0, 164.0], ["M9", 419.0, 168.0],
  ["M9", 419.0, 172.0], ["M9", 419.0, 176.0], ["M9", 431.0, 164.0], ["M9", 431.0, 168.0], ["M9", 431.0, 172.0], ["M9", 431.0, 176.0],
  ["M9", 419.0, 214.0], ["M9", 419.0, 218.0], ["M9", 419.0, 222.0], ["M9", 419.0, 226.0], ["M9", 431.0, 214.0], ["M9", 431.0, 218.0],
  ["M9", 431.0, 222.0], ["M9", 431.0, 226.0], ["M9", 419.0, 264.0], ["M9", 419.0, 268.0], ["M9", 419.0, 272.0], ["M9", 419.0, 276.0],
  ["M9", 431.0, 264.0], ["M9", 431.0, 268.0], ["M9", 431.0, 272.0], ["M9", 431.0, 276.0], ["M9", 419.0, 314.0], ["M9", 419.0, 318.0],
  ["M9", 419.0, 322.0], ["M9", 419.0, 326.0], ["M9", 431.0, 314.0], ["M9", 431.0, 318.0], ["M9", 431.0, 322.0], ["M9", 431.0, 326.0],
  ["M9", 469.0, 14.0], ["M9", 469.0, 18.0], ["M9", 469.0, 22.0], ["M9", 469.0, 26.0], ["M9", 481.0, 14.0], ["M9", 481.0, 18.0],
  ["M9", 481.0, 22.0], ["M9", 481.0, 26.0], ["M9", 469.0, 64.0], ["M9", 469.0, 68.0], ["M9", 469.0, 72.0], ["M9", 469.0, 76.0],
  ["M9", 481.0, 64.0], ["M9", 481.0, 68.0], ["M9", 481.0, 72.0], ["M9", 481.0, 76.0], ["M9", 469.0, 114.0], ["M9", 469.0, 118.0],
  ["M9", 469.0, 122.0], ["M9", 469.0, 126.0], ["M9", 481.0, 114.0], ["M9", 481.0, 118.0], ["M9", 481.0, 122.0], ["M9", 481.0, 126.0],
  ["M9", 469.0, 164.0], ["M9", 469.0, 168.0], ["M9", 469.0, 172.0], ["M9", 469.0, 176.0], ["M9", 481.0, 164.0], ["M9", 481.0, 168.0],
  ["M9", 481.0, 172.0], ["M9", 481.0, 176.0], ["M9", 469.0, 214.0], ["M9", 469.0, 218.0], ["M9", 469.0, 222.0], ["M9", 469.0, 226.0],
  ["M9", 481.0, 214.0], ["M9", 481.0, 218.0], ["M9", 481.0, 222.0], ["M9", 481.0, 226.0], ["M9", 469.0, 264.0], ["M9", 469.0, 268.0],
  ["M9", 469.0, 272.0], ["M9", 469.0, 276.0], ["M9", 481.0, 264.0], ["M9", 481.0, 268.0], ["M9", 481.0, 272.0], ["M9", 481.0, 276.0],
  ["M9", 469.0, 314.0], ["M9", 469.0, 318.0], ["M9", 469.0, 322.0], ["M9", 469.0, 326.0], ["M9", 481.0, 314.0], ["M9", 481.0, 318.0],
  ["M9", 481.0, 322.0], ["M9", 481.0, 326.0], ["M9", 519.0, 14.0], ["M9", 519.0, 18.0], ["M9", 519.0, 22.0], ["M9", 519.0, 26.0],
  ["M9", 531.0, 14.0], ["M9", 531.0, 18.0], ["M9", 531.0, 22.0], ["M9", 531.0, 26.0], ["M9", 519.0, 64.0], ["M9", 519.0, 68.0],
  ["M9", 519.0, 72.0], ["M9", 519.0, 76.0], ["M9", 531.0, 64.0], ["M9", 531.0, 68.0], ["M9", 531.0, 72.0], ["M9", 531.0, 76.0],
  ["M9", 519.0, 114.0], ["M9", 519.0, 118.0], ["M9", 519.0, 122.0], ["M9", 519.0, 126.0], ["M9", 531.0, 114.0], ["M9", 531.0, 118.0],
  ["M9", 531.0, 122.0], ["M9", 531.0, 126.0], ["M9", 519.0, 164.0], ["M9", 519.0, 168.0], ["M9", 519.0, 172.0], ["M9", 519.0, 176.0],
  ["M9", 531.0, 164.0], ["M9", 531.0, 168.0], ["M9", 531.0, 172.0], ["M9", 531.0, 176.0], ["M9", 519.0, 214.0], ["M9", 519.0, 218.0],
  ["M9", 519.0, 222.0], ["M9", 519.0, 226.0], ["M9", 531.0, 214.0], ["M9", 531.0, 218.0], ["M9", 531.0, 222.0], ["M9", 531.0, 226.0],
  ["M9", 519.0, 264.0], ["M9", 519.0, 268.0], ["M9", 519.0, 272.0], ["M9", 519.0, 276.0], ["M9", 531.0, 264.0], ["M9", 531.0, 268.0],
  ["M9", 531.0, 272.0], ["M9", 531.0, 276.0], ["M9", 519.0, 314.0], ["M9", 519.0, 318.0], ["M9", 519.0, 322.0], ["M9", 519.0, 326.0],
  ["M9", 531.0, 314.0], ["M9", 531.0, 318.0], ["M9", 531.0, 322.0], ["M9", 531.0, 326.0], ["M9", 569.0, 14.0], ["M9", 569.0, 18.0],
  ["M9", 569.0, 22.0], ["M9", 569.0, 26.0], ["M9", 581.0, 14.0], ["M9", 581.0, 18.0], ["M9", 581.0, 22.0], ["M9", 581.0, 26.0],
  ["M9", 569.0, 64.0], ["M9", 569.0, 68.0], ["M9", 569.0, 72.0], ["M9", 569.0, 76.0], ["M9", 581.0, 64.0], ["M9", 581.0, 68.0],
  ["M9", 581.0, 72.0], ["M9", 581.0, 76.0], ["M9", 569.0, 114.0], ["M9", 569.0, 118.0], ["M9", 569.0, 122.0], ["M9", 569.0, 126.0],
  ["M9", 581.0, 114.0], ["M9", 581.0, 118.0], ["M9", 581.0, 122.0], ["M9", 581.0, 126.0], ["M9", 569.0, 164.0], ["M9", 569.0, 168.0],
  ["M9", 569.0, 172.0], ["M9", 569.0, 176.0], ["M9", 581.0, 164.0], ["M9", 581.0, 168.0], ["M9", 581.0, 172.0], ["M9", 581.0, 176.0],
  ["M9", 569.0, 214.0], ["M9", 569.0, 218.0], ["M9", 569.0, 222.0], ["M9", 569.0, 226.0], ["M9", 581.0, 214.0], ["M9", 581.0, 218.0],
  ["M9", 581.0, 222.0], ["M9", 581.0, 226.0], ["M9", 569.0, 264.0], ["M9", 569.0, 268.0], ["M9", 569.0, 272.0], ["M9", 569.0, 276.0],
  ["M9", 581.0, 264.0], ["M9", 581.0, 268.0], ["M9", 581.0, 272.0], ["M9", 581.0, 276.0], ["M9", 569.0, 314.0], ["M9", 569.0, 318.0],
  ["M9", 569.0, 322.0], ["M9", 569.0, 326.0], ["M9", 581.0, 314.0], ["M9", 581.0, 318.0], ["M9", 581.0, 322.0], ["M9", 581.0, 326.0],
  ["M9", 619.0, 14.0], ["M9", 619.0, 18.0], ["M9", 619.0, 22.0], ["M9", 619.0, 26.0], ["M9", 631.0, 14.0], ["M9", 631.0, 18.0],
  ["M9", 631.0, 22.0], ["M9", 631.0, 26.0], ["M9", 619.0, 64.0], ["M9", 619.0, 68.0], ["M9", 619.0, 72.0], ["M9", 619.0, 76.0],
  ["M9", 631.0, 64.0], ["M9", 631.0, 68.0], ["M9", 631.0, 72.0], ["M9", 631.0, 76.0], ["M9", 619.0, 114.0], ["M9", 619.0, 118.0],
  ["M9", 619.0, 122.0], ["M9", 619.0, 126.0], ["M9", 631.0, 114.0], ["M9", 631.0, 118.0], ["M9", 631.0, 122.0], ["M9", 631.0, 126.0],
  ["M9", 619.0, 164.0], ["M9", 619.0, 168.0], ["M9", 619.0, 172.0], ["M9", 619.0, 176.0], ["M9", 631.0, 164.0], ["M9", 631.0, 168.0],
  ["M9", 631.0, 172.0], ["M9", 631.0, 176.0], ["M9", 619.0, 214.0], ["M9", 619.0, 218.0], ["M9", 619.0, 222.0], ["M9", 619.0, 226.0],
  ["M9", 631.0, 214.0], ["M9", 631.0, 218.0], ["M9", 631.0, 222.0], ["M9", 631.0, 226.0], ["M9", 619.0, 264.0], ["M9", 619.0, 268.0],
  ["M9", 619.0, 272.0], ["M9", 619.0, 276.0], ["M9", 631.0, 264.0], ["M9", 631.0, 268.0], ["M9", 631.0, 272.0], ["M9", 631.0, 276.0],
  ["M9", 619.0, 314.0], ["M9", 619.0, 318.0], ["M9", 619.0, 322.0], ["M9", 619.0, 326.0], ["M9", 631.0, 314.0], ["M9", 631.0, 318.0],
  ["M9", 631.0, 322.0], ["M9", 631.0, 326.0], ["M9", 669.0, 14.0], ["M9", 669.0, 18.0], ["M9", 669.0, 22.0], ["M9", 669.0, 26.0],
  ["M9", 681.0, 14.0], ["M9", 681.0, 18.0], ["M9", 681.0, 22.0], ["M9", 681.0, 26.0], ["M9", 669.0, 64.0], ["M9", 669.0, 68.0],
  ["M9", 669.0, 72.0], ["M9", 669.0, 76.0], ["M9", 681.0, 64.0], ["M9", 681.0, 68.0], ["M9", 681.0, 72.0], ["M9", 681.0, 76.0],
  ["M9", 669.0, 114.0], ["M9", 669.0, 118.0], ["M9", 669.0, 122.0], ["M9", 669.0, 126.0], ["M9", 681.0, 114.0], ["M9", 681.0, 118.0],
  ["M9", 681.0, 122.0], ["M9", 681.0, 126.0], ["M9", 669.0, 164.0], ["M9", 669.0, 168.0], ["M9", 669.0, 172.0], ["M9", 669.0, 176.0],
  ["M9", 681.0, 164.0], ["M9", 681.0, 168.0], ["M9", 681.0, 172.0], ["M9", 681.0, 176.0], ["M9", 669.0, 214.0], ["M9", 669.0, 218.0],
  ["M9", 669.0, 222.0], ["M9", 669.0, 226.0], ["M9", 681.0, 214.0], ["M9", 681.0, 218.0], ["M9", 681.0, 222.0], ["M9", 681.0, 226.0],
  ["M9", 669.0, 264.0], ["M9", 669.0, 268.0], ["M9", 669.0, 272.0], ["M9", 669.0, 276.0], ["M9", 681.0, 264.0], ["M9", 681.0, 268.0],
  ["M9", 681.0, 272.0], ["M9", 681.0, 276.0], ["M9", 669.0, 314.0], ["M9", 669.0, 318.0], ["M9", 669.0, 322.0], ["M9", 669.0, 326.0],
  ["M9", 681.0, 314.0], ["M9", 681.0, 318.0], ["M9", 681.0, 322.0], ["M9", 681.0, 326.0], ["M9", 719.0, 14.0], ["M9", 719.0, 18.0],
  ["M9", 719.0, 22.0], ["M9", 719.0, 26.0], ["M9", 731.0, 14.0], ["M9", 731.0, 18.0], ["M9", 731.0, 22.0], ["M9", 731.0, 26.0],
  ["M9", 719.0, 64.0], ["M9", 719.0, 68.0], ["M9", 719.0, 72.0], ["M9", 719.0, 76.0], ["M9", 731.0, 64.0], ["M9", 731.0, 68.0],
  ["M9", 731.0, 72.0], ["M9", 731.0, 76.0], ["M9", 719.0, 114.0], ["M9", 719.0, 118.0], ["M9", 719.0, 122.0], ["M9", 719.0, 126.0],
  ["M9", 731.0, 114.0], ["M9", 731.0, 118.0], ["M9", 731.0, 122.0], ["M9", 731.0, 126.0], ["M9", 719.0, 164.0], ["M9", 719.0, 168.0],
  ["M9", 719.0, 172.0], ["M9", 719.0, 176.0], ["M9", 731.0, 164.0], ["M9", 731.0, 168.0], ["M9", 731.0, 172.0], ["M9", 731.0, 176.0],
  ["M9", 719.0, 214.0], ["M9", 719.0, 218.0], ["M9", 719.0, 222.0], ["M9", 719.0, 226.0], ["M9", 731.0, 214.0], ["M9", 731.0, 218.0],
  ["M9", 731.0, 222.0], ["M9", 731.0, 226.0], ["M9", 719.0, 264.0], ["M9", 719.0, 268.0], ["M9", 719.0, 272.0], ["M9", 719.0, 276.0],
  ["M9", 731.0, 264.0], ["M9", 731.0, 268.0], ["M9", 731.0, 272.0], ["M9", 731.0, 276.0], ["M9", 719.0, 314.0], ["M9", 719.0, 318.0],
  ["M9", 719.0, 322.0], ["M9", 719.0, 326.0], ["M9", 731.0, 314.0], ["M9", 731.0, 318.0], ["M9", 731.0, 322.0], ["M9", 731.0, 326.0],
  ["M9", 769.0, 14.0], ["M9", 769.0, 18.0], ["M9", 769.0, 22.0], ["M9", 769.0, 26.0], ["M9", 781.0, 14.0], ["M9", 781.0, 18.0],
  ["M9", 781.0, 22.0], ["M9", 781.0, 26.0], ["M9", 769.0, 64.0], ["M9", 769.0, 68.0], ["M9", 769.0, 72.0], ["M9", 769.0, 76.0],
  ["M9", 781.0, 64.0], ["M9", 781.0, 68.0], ["M9", 781.0, 72.0], ["M9", 781.0, 76.0], ["M9", 769.0, 114.0], ["M9", 769.0, 118.0],
  ["M9", 769.0, 122.0], ["M9", 769.0, 126.0], ["M9", 781.0, 114.0], ["M9", 781.0, 118.0], ["M9", 781.0, 122.0], ["M9", 781.0, 126.0],
  ["M9", 769.0, 164.0], ["M9", 769.0, 168.0], ["M9", 769.0, 172.0], ["M9", 769.0, 176.0], ["M9", 781.0, 164.0], ["M9", 781.0, 168.0],
  ["M9", 781.0, 172.0], ["M9", 781.0, 176.0], ["M9", 769.0, 214.0], ["M9", 769.0, 218.0], ["M9", 769.0, 222.0], ["M9", 769.0, 226.0],
  ["M9", 781.0, 214.0], ["M9", 781.0, 218.0], ["M9", 781.0, 222.0], ["M9", 781.0, 226.0], ["M9", 769.0, 264.0], ["M9", 769.0, 268.0],
  ["M9", 769.0, 272.0], ["M9", 769.0, 276.0], ["M9", 781.0, 264.0], ["M9", 781.0, 268.0], ["M9", 781.0, 272.0], ["M9", 781.0, 276.0],
  ["M9", 769.0, 314.0], ["M9", 769.0, 318.0], ["M9", 769.0, 322.0], ["M9", 769.0, 326.0], ["M9", 781.0, 314.0], ["M9", 781.0, 318.0],
  ["M9", 781.0, 322.0], ["M9", 781.0, 326.0],
]
VSS = [
  ["M9", 44.0, 14.0], ["M9", 44.0, 18.0], ["M9", 44.0, 22.0], ["M9", 44.0, 26.0], ["M9", 56.0, 14.0], ["M9", 56.0, 18.0],
  ["M9", 56.0, 22.0], ["M9", 56.0, 26.0], ["M9", 44.0, 64.0], ["M9", 44.0, 68.0], ["M9", 44.0, 72.0], ["M9", 44.0, 76.0],
  ["M9", 56.0, 64.0], ["M9", 56.0, 68.0], ["M9", 56.0, 72.0], ["M9", 56.0, 76.0], ["M9", 44.0, 114.0], ["M9", 44.0, 118.0],
  ["M9", 44.0, 122.0], ["M9", 44.0, 126.0], ["M9", 56.0, 114.0], ["M9", 56.0, 118.0], ["M9", 56.0, 122.0], ["M9", 56.0, 126.0],
  ["M9", 44.0, 164.0], ["M9", 44.0, 168.0], ["M9", 44.0, 172.0], ["M9", 44.0, 176.0], ["M9", 56.0, 164.0], ["M9", 56.0, 168.0],
  ["M9", 56.0, 172.0], ["M9", 56.0, 176.0], ["M9", 44.0, 214.0], ["M9", 44.0, 218.0], ["M9", 44.0, 222.0], ["M9", 44.0, 226.0],
  ["M9", 56.0, 214.0], ["M9", 56.0, 218.0], ["M9", 56.0, 222.0], ["M9", 56.0, 226.0], ["M9", 44.0, 264.0], ["M9", 44.0, 268.0],
  ["M9", 44.0, 272.0], ["M9", 44.0, 276.0], ["M9", 56.0, 264.0], ["M9", 56.0, 268.0], ["M9", 56.0, 272.0], ["M9", 56.0, 276.0],
  ["M9", 44.0, 314.0], ["M9", 44.0, 318.0], ["M9", 44.0, 322.0], ["M9", 44.0, 326.0], ["M9", 56.0, 314.0], ["M9", 56.0, 318.0],
  ["M9", 56.0, 322.0], ["M9", 56.0, 326.0], ["M9", 94.0, 14.0], ["M9", 94.0, 18.0], ["M9", 94.0, 22.0], ["M9", 94.0, 26.0],
  ["M9", 106.0, 14.0], ["M9", 106.0, 18.0], ["M9", 106.0, 22.0], ["M9", 106.0, 26.0], ["M9", 94.0, 64.0], ["M9", 94.0, 68.0],
  ["M9", 94.0, 72.0], ["M9", 94.0, 76.0], ["M9", 106.0, 64.0], ["M9", 106.0, 68.0], ["M9", 106.0, 72.0], ["M9", 106.0, 76.0],
  ["M9", 94.0, 114.0], ["M9", 94.0, 118.0], ["M9", 94.0, 122.0], ["M9", 94.0, 126.0], ["M9", 106.0, 114.0], ["M9", 106.0, 118.0],
  ["M9", 106.0, 122.0], ["M9", 106.0, 126.0], ["M9", 94.0, 164.0], ["M9", 94.0, 168.0], ["M9", 94.0, 172.0], ["M9", 94.0, 176.0],
  ["M9", 106.0, 164.0], ["M9", 106.0, 168.0], ["M9", 106.0, 172.0], ["M9", 106.0, 176.0], ["M9", 94.0, 214.0], ["M9", 94.0, 218.0],
  ["M9", 94.0, 222.0], ["M9", 94.0, 226.0], ["M9", 106.0, 214.0], ["M9", 106.0, 218.0], ["M9", 106.0, 222.0], ["M9", 106.0, 226.0],
  ["M9", 94.0, 264.0], ["M9", 94.0, 268.0], ["M9", 94.0, 272.0], ["M9", 94.0, 276.0], ["M9", 106.0, 264.0], ["M9", 106.0, 268.0],
  ["M9", 106.0, 272.0], ["M9", 106.0, 276.0], ["M9", 94.0, 314.0], ["M9", 94.0, 318.0], ["M9", 94.0, 322.0], ["M9", 94.0, 326.0],
  ["M9", 106.0, 314.0], ["M9", 106.0, 318.0], ["M9", 106.0, 322.0], ["M9", 106.0, 326.0], ["M9", 144.0, 14.0], ["M9", 144.0, 18.0],
  ["M9", 144.0, 22.0], ["M9", 144.0, 26.0], ["M9", 156.0, 14.0], ["M9", 156.0, 18.0], ["M9", 156.0, 22.0], ["M9", 156.0, 26.0],
  ["M9", 144.0, 64.0], ["M9", 144.0, 68.0], ["M9", 144.0, 72.0], ["M9", 144.0, 76.0], ["M9", 156.0, 64.0], ["M9", 156.0, 68.0],
  ["M9", 156.0, 72.0], ["M9", 156.0, 76.0], ["M9", 144.0, 114.0], ["M9", 144.0, 118.0], ["M9", 144.0, 122.0], ["M9", 144.0, 126.0],
  ["M9", 156.0, 114.0], ["M9", 156.0, 118.0], ["M9", 156.0, 122.0], ["M9", 156.0, 126.0], ["M9", 144.0, 164.0], ["M9", 144.0, 168.0],
  ["M9", 144.0, 172.0], ["M9", 144.0, 176.0], ["M9", 156.0, 164.0], ["M9", 156.0, 168.0], ["M9", 156.0, 172.0], ["M9", 156.0, 176.0],
  ["M9", 144.0, 214.0], ["M9", 144.0, 218.0], ["M9", 144.0, 222.0], ["M9", 144.0, 226.0], ["M9", 156.0, 214.0], ["M9", 156.0, 218.0],
  ["M9", 156.0, 222.0], ["M9", 156.0, 226.0], ["M9", 144.0, 264.0], ["M9", 144.0, 268.0], ["M9", 144.0, 272.0], ["M9", 144.0, 276.0],
  ["M9", 156.0, 264.0], ["M9", 156.0, 268.0], ["M9", 156.0, 272.0], ["M9", 156.0, 276.0], ["M9", 144.0, 314.0], ["M9", 144.0, 318.0],
  ["M9", 144.0, 322.0], ["M9", 144.0, 326.0], ["M9", 156.0, 314.0], ["M9", 156.0, 318.0], ["M9", 156.0, 322.0], ["M9", 156.0, 326.0],
  ["M9", 194.0, 14.0], ["M9", 194.0, 18.0], ["M9", 194.0, 22.0], ["M9", 194.0, 26.0], ["M9", 206.0, 14.0], ["M9", 206.0, 18.0],
  ["M9", 206.0, 22.0], ["M9", 206.0, 26.0], ["M9", 194.0, 64.0], ["M9", 194.0, 68.0], ["M9", 194.0, 72.0], ["M9", 194.0, 76.0],
  ["M9", 206.0, 64.0], ["M9", 206.0, 68.0], ["M9", 206.0, 72.0], ["M9", 206.0, 76.0], ["M9", 194.0, 114.0], ["M9", 194.0, 118.0],
  ["M9", 194.0, 122.0], ["M9", 194.0, 126.0], ["M9", 206.0, 114.0], ["M9", 206.0, 118.0], ["M9", 206.0, 122.0], ["M9", 206.0, 126.0],
  ["M9", 194.0, 164.0], ["M9", 194.0, 168.0], ["M9", 194.0, 172.0], ["M9", 194.0, 176.0], ["M9", 206.0, 164.0], ["M9", 206.0, 168.0],
  ["M9", 206.0, 172.0], ["M9", 206.0, 176.0], ["M9", 194.0, 214.0], ["M9", 194.0, 218.0], ["M9", 194.0, 222.0], ["M9", 194.0, 226.0],
  ["M9", 206.0, 214.0], ["M9", 206.0, 218.0], ["M9", 206.0, 222.0], ["M9", 206.0, 226.0], ["M9", 194.0, 264.0], ["M9", 194.0, 268.0],
  ["M9", 194.0, 272.0], ["M9", 194.0, 276.0], ["M9", 206.0, 264.0], ["M9", 206.0, 268.0], ["M9", 206.0, 272.0], ["M9", 206.0, 276.0],
  ["M9", 194.0, 314.0], ["M9", 194.0, 318.0], ["M9", 194.0, 322.0], ["M9", 194.0, 326.0], ["M9", 206.0, 314.0], ["M9", 206.0, 318.0],
  ["M9", 206.0, 322.0], ["M9", 206.0, 326.0], ["M9", 244.0, 14.0], ["M9", 244.0, 18.0], ["M9", 244.0, 22.0], ["M9", 244.0, 26.0],
  ["M9", 256.0, 14.0], ["M9", 256.0, 18.0], ["M9", 256.0, 22.0], ["M9", 256.0, 26.0], ["M9", 244.0, 64.0], ["M9", 244.0, 68.0],
  ["M9", 244.0, 72.0], ["M9", 244.0, 76.0], ["M9", 256.0, 64.0], ["M9", 256.0, 68.0], ["M9", 256.0, 72.0], ["M9", 256.0, 76.0],
  ["M9", 244.0, 114.0], ["M9", 244.0, 118.0], ["M9", 244.0, 122.0], ["M9", 244.0, 126.0], ["M9", 256.0, 114.0], ["M9", 256.0, 118.0],
  ["M9", 256.0, 122.0], ["M9", 256.0, 126.0], ["M9", 244.0, 164.0], ["M9", 244.0, 168.0], ["M9", 244.0, 172.0], ["M9", 244.0, 176.0],
  ["M9", 256.0, 164.0], ["M9", 256.0, 168.0], ["M9", 256.0, 172.0], ["M9", 256.0, 176.0], ["M9", 244.0, 214.0], ["M9", 244.0, 218.0],
  ["M9", 244.0, 222.0], ["M9", 244.0, 226.0], ["M9", 256.0, 214.0], ["M9", 256.0, 218.0], ["M9", 256.0, 222.0], ["M9", 256.0, 226.0],
  ["M9", 244.0, 264.0], ["M9", 244.0, 268.0], ["M9", 244.0, 272.0], ["M9", 244.0, 276.0], ["M9", 256.0, 264.0], ["M9", 256.0, 268.0],
  ["M9", 256.0, 272.0], ["M9", 256.0, 276.0], ["M9", 244.0, 314.0], ["M9", 244.0, 318.0], ["M9", 244.0, 322.0], ["M9", 244.0, 326.0],
  ["M9", 256.0, 314.0], ["M9", 256.0, 318.0], ["M9", 256.0, 322.0], ["M9", 256.0, 326.0], ["M9", 294.0, 14.0], ["M9", 294.0, 18.0],
  ["M9", 294.0, 22.0], ["M9", 294.0, 26.0], ["M9", 306.0, 14.0], ["M9", 306.0, 18.0], ["M9", 306.0, 22.0], ["M9", 306.0, 26.0],
  ["M9", 294.0, 64.0], ["M9", 294.0, 68.0], ["M9", 294.0, 72.0], ["M9", 294.0, 76.0], ["M9", 306.0, 64.0], ["M9", 306.0, 68.0],
  ["M9", 306.0, 72.0], ["M9", 306.0, 76.0], ["M9", 294.0, 114.0], ["M9", 294.0, 118.0], ["M9", 294.0, 122.0], ["M9", 294.0, 126.0],
  ["M9", 306.0, 114.0], ["M9", 306.0, 118.0], ["M9", 306.0, 122.0], ["M9", 306.0, 126.0], ["M9", 294.0, 164.0], ["M9", 294.0, 168.0],
  ["M9", 294.0, 172.0], ["M9", 294.0, 176.0], ["M9", 306.0, 164.0], ["M9", 306.0, 168.0], ["M9", 306.0, 172.0], ["M9", 306.0, 176.0],
  ["M9", 294.0, 214.0], ["M9", 294.0, 218.0], ["M9", 294.0, 222.0], ["M9", 294.0, 226.0], ["M9", 306.0, 214.0], ["M9", 306.0, 218.0],
  ["M9", 306.0, 222.0], ["M9", 306.0, 226.0], ["M9", 294.0, 264.0], ["M9", 294.0, 268.0], ["M9", 294.0, 272.0], ["M9", 294.0, 276.0],
  ["M9", 306.0, 264.0], ["M9", 306.0, 268.0], ["M9", 306.0, 272.0], ["M9", 306.0, 276.0], ["M9", 294.0, 314.0], ["M9", 294.0, 318.0],
  ["M9", 294.0, 322.0], ["M9", 294.0, 326.0], ["M9", 306.0, 314.0], ["M9", 306.0, 318.0], ["M9", 306.0, 322.0], ["M9", 306.0, 326.0],
  ["M9", 344.0, 14.0], ["M9", 344.0, 18.0], ["M9", 344.0, 22.0], ["M9", 344.0, 26.0], ["M9", 356.0, 14.0], ["M9", 356.0, 18.0],
  ["M9", 356.0, 22.0], ["M9", 356.0, 26.0], ["M9", 344.0, 64.0], ["M9", 344.0, 68.0], ["M9", 344.0, 72.0], ["M9", 344.0, 76.0],
  ["M9", 356.0, 64.0], ["M9", 356.0, 68.0], ["M9", 356.0, 72.0], ["M9", 356.0, 76.0], ["M9", 344.0, 114.0], ["M9", 344.0, 118.0],
  ["M9", 344.0, 122.0], ["M9", 344.0, 126.0], ["M9", 356.0, 114.0], ["M9", 356.0, 118.0], ["M9", 356.0, 122.0], ["M9", 356.0, 126.0],
  ["M9", 344.0, 164.0], ["M9", 344.0, 168.0], ["M9", 344.0, 172.0], ["M9", 344.0, 176.0], ["M9", 356.0, 164.0], ["M9", 356.0, 168.0],
  ["M9", 356.0, 172.0], ["M9", 356.0, 176.0], ["M9", 344.0, 214.0], ["M9", 344.0, 218.0], ["M9", 344.0, 222.0], ["M9", 344.0, 226.0],
  ["M9", 356.0, 214.0], ["M9", 356.0, 218.0], ["M9", 356.0, 222.0], ["M9", 356.0, 226.0], ["M9", 344.0, 264.0], ["M9", 344.0, 268.0],
  ["M9", 344.0, 272.0], ["M9", 344.0, 276.0], ["M9", 356.0, 264.0], ["M9", 356.0, 268.0], ["M9", 356.0, 272.0], ["M9", 356.0, 276.0],
  ["M9", 344.0, 314.0], ["M9", 344.0, 318.0], ["M9", 344.0, 322.0], ["M9", 344.0, 326.0], ["M9", 356.0, 314.0], ["M9", 356.0, 318.0],
  ["M9", 356.0, 322.0], ["M9", 356.0, 326.0], ["M9", 394.0, 14.0], ["M9", 394.0, 18.0], ["M9", 394.0, 22.0], ["M9", 394.0, 26.0],
  ["M9", 406.0, 14.0], ["M9", 406.0, 18.0], ["M9", 406.0, 22.0], ["M9", 406.0, 26.0], ["M9", 394.0, 64.0], ["M9", 394.0, 68.0],
  ["M9", 394.0, 72.0], ["M9", 394.0, 76.0], ["M9", 406.0, 64.0], ["M9", 406.0, 68.0], ["M9", 406.0, 72.0], ["M9", 406.0, 76.0],
  ["M9", 394.0, 114.0], ["M9", 394.0, 118.0], ["M9", 394.0, 122.0], ["M9", 394.0, 126.0], ["M9", 406.0, 114.0], ["M9", 406.0, 118.0],
  ["M9", 406.0, 122.0], ["M9", 406.0, 126.0], ["M9", 394.0, 164.0], ["M9", 394.0, 168.0], ["M9", 394.0, 172.0], ["M9", 394.0, 176.0],
  ["M9", 406.0, 164.0], ["M9", 406.0, 168.0], ["M9", 406.0, 172.0], ["M9", 406.0, 176.0], ["M9", 394.0, 214.0], ["M9", 394.0, 218.0],
  ["M9", 394.0, 222.0], ["M9", 394.0, 226.0], ["M9", 406.0, 214.0], ["M9", 406.0, 218.0], ["M9", 406.0, 222.0], ["M9", 406.0, 226.0],
  ["M9", 394.0, 264.0], ["M9", 394.0, 268.0], ["M9", 394.0, 272.0], ["M9", 394.0, 276.0], ["M9", 406.0, 264.0], ["M9", 406.0, 268.0],
  ["M9", 406.0, 272.0], ["M9", 406.0, 276.0], ["M9", 394.0, 314.0], ["M9", 394.0, 318.0], ["M9", 394.0, 322.0], ["M9", 394.0, 326.0],
  ["M9", 406.0, 314.0], ["M9", 406.0, 318.0], ["M9", 406.0, 322.0], ["M9", 406.0, 326.0], ["M9", 444.0, 14.0], ["M9", 444.0, 18.0],
  ["M9", 444.0, 22.0], ["M9", 444.0, 26.0], ["M9", 456.0, 14.0], ["M9", 456.0, 18.0], ["M9", 456.0, 22.0], ["M9", 456.0, 26.0],
  ["M9", 444.0, 64.0], ["M9", 444.0, 68.0], ["M9", 444.0, 72.0], ["M9", 444.0, 76.0], ["M9", 456.0, 64.0], ["M9", 456.0, 68.0],
  ["M9", 456.0, 72.0], ["M9", 456.0, 76.0], ["M9", 444.0, 114.0], ["M9", 444.0, 118.0], ["M9", 444.0, 122.0], ["M9", 444.0, 126.0],
  ["M9", 456.0, 114.0], ["M9", 456.0, 118.0], ["M9", 456.0, 122.0], ["M9", 456.0, 126.0], ["M9", 444.0, 164.0], ["M9", 444.0, 168.0],
  ["M9", 444.0, 172.0], ["M9", 444.0, 176.0], ["M9", 456.0, 164.0], ["M9", 456.0, 168.0], ["M9", 456.0, 172.0], ["M9", 456.0, 176.0],
  ["M9", 444.0, 214.0], ["M9", 444.0, 218.0], ["M9", 444.0, 222.0], ["M9", 444.0, 226.0], ["M9", 456.0, 214.0], ["M9", 456.0, 218.0],
  ["M9", 456.0, 222.0], ["M9", 456.0, 226.0], ["M9", 444.0, 264.0], ["M9", 444.0, 268.0], ["M9", 444.0, 272.0], ["M9", 444.0, 276.0],
  ["M9", 456.0, 264.0], ["M9", 456.0, 268.0], ["M9", 456.0, 272.0], ["M9", 456.0, 276.0], ["M9", 444.0, 314.0], ["M9", 444.0, 318.0],
  ["M9", 444.0, 322.0], ["M9", 444.0, 326.0], ["M9", 456.0, 314.0], ["M9", 456.0, 318.0], ["M9", 456.0, 322.0], ["M9", 456.0, 326.0],
  ["M9", 494.0, 14.0], ["M9", 494.0, 18.0], ["M9", 494.0, 22.0], ["M9", 494.0, 26.0], ["M9", 506.0, 14.0], ["M9", 506.0, 18.0],
  ["M9", 506.0, 22.0], ["M9", 506.0, 26.0], ["M9", 494.0, 64.0], ["M9", 494.0, 68.0], ["M9", 494.0, 72.0], ["M9", 494.0, 76.0],
  ["M9", 506.0, 64.0], ["M9", 506.0, 68.0], ["M9", 506.0, 72.0], ["M9", 506.0, 76.0], ["M9", 494.0, 114.0], ["M9", 494.0, 118.0],
  ["M9", 494.0, 122.0], ["M9", 494.0, 126.0], ["M9", 506.0, 114.0], ["M9", 506.0, 118.0], ["M9", 506.0, 122.0], ["M9", 506.0, 126.0],
  ["M9", 494.0, 164.0], ["M9", 494.0, 168.0], ["M9", 494.0, 172.0], ["M9", 494.0, 176.0], ["M9", 506.0, 164.0], ["M9", 506.0, 168.0],
  ["M9", 506.0, 172.0], ["M9", 506.0, 176.0], ["M9", 494.0, 214.0], ["M9", 494.0, 218.0], ["M9", 494.0, 222.0], ["M9", 494.0, 226.0],
  ["M9", 506.0, 214.0], ["M9", 506.0, 218.0], ["M9", 506.0, 222.0], ["M9", 506.0, 226.0], ["M9", 494.0, 264.0], ["M9", 494.0, 268.0],
  ["M9", 494.0, 272.0], ["M9", 494.0, 276.0], ["M9", 506.0, 264.0], ["M9", 506.0, 268.0], ["M9", 506.0, 272.0], ["M9", 506.0, 276.0],
  ["M9", 494.0, 314.0], ["M9", 494.0, 318.0], ["M9", 494.0, 322.0], ["M9", 494.0, 326.0], ["M9", 506.0, 314.0], ["M9", 506.0, 318.0],
  ["M9", 506.0, 322.0], ["M9", 506.0, 326.0], ["M9", 544.0, 14.0], ["M9", 544.0, 18.0], ["M9", 544.0, 22.0], ["M9", 544.0, 26.0],
  ["M9", 556.0, 14.0], ["M9", 556.0, 18.0], ["M9", 556.0, 22.0], ["M9", 556.0, 26.0], ["M9", 544.0, 64.0], ["M9", 544.0, 68.0],
  ["M9", 544.0, 72.0], ["M9", 544.0, 76.0], ["M9", 556.0, 64.0], ["M9", 556.0, 68.0], ["M9", 556.0, 72.0], ["M9", 556.0, 76.0],
  ["M9", 544.0, 114.0], ["M9", 544.0, 118.0], ["M9", 544.0, 122.0], ["M9", 544.0, 126.0], ["M9", 556.0, 114.0], ["M9", 556.0, 118.0],
  ["M9", 556.0, 122.0], ["M9", 556.0, 126.0], ["M9", 544.0, 164.0], ["M9", 544.0, 168.0], ["M9", 544.0, 172.0], ["M9", 544.0, 176.0],
  ["M9", 556.0, 164.0], ["M9", 556.0, 168.0], ["M9", 556.0, 172.0], ["M9", 556.0, 176.0], ["M9", 544.0, 214.0], ["M9", 544.0, 218.0],
  ["M9", 544.0, 222.0], ["M9", 544.0, 226.0], ["M9", 556.0, 214.0], ["M9", 556.0, 218.0], ["M9", 556.0, 222.0], ["M9", 556.0, 226.0],
  ["M9", 544.0, 264.0], ["M9", 544.0, 268.0], ["M9", 544.0, 272.0], ["M9", 544.0, 276.0], ["M9", 556.0, 264.0], ["M9", 556.0, 268.0],
  ["M9", 556.0, 272.0], ["M9", 556.0, 276.0], ["M9", 544.0, 314.0], ["M9", 544.0, 318.0], ["M9", 544.0, 322.0], ["M9", 544.0, 326.0],
  ["M9", 556.0, 314.0], ["M9", 556.0, 318.0], ["M9", 556.0, 322.0], ["M9", 556.0, 326.0], ["M9", 594.0, 14.0], ["M9", 594.0, 18.0],
  ["M9", 594.0, 22.0], ["M9", 594.0, 26.0], ["M9", 606.0, 14.0], ["M9", 606.0, 18.0], ["M9", 606.0, 22.0], ["M9", 606.0, 26.0],
  ["M9", 594.0, 64.0], ["M9", 594.0, 68.0], ["M9", 594.0, 72.0], ["M9", 594.0, 76.0], ["M9", 606.0, 64.0], ["M9", 606.0, 68.0],
  ["M9", 606.0, 72.0], ["M9", 606.0, 76.0], ["M9", 594.0, 114.0], ["M9", 594.0, 118.0], ["M9", 594.0, 122.0], ["M9", 594.0, 126.0],
  ["M9", 606.0, 114.0], ["M9", 606.0, 118.0], ["M9", 606.0, 122.0], ["M9", 606.0, 126.0], ["M9", 594.0, 164.0], ["M9", 594.0, 168.0],
  ["M9", 594.0, 172.0], ["M9", 594.0, 176.0], ["M9", 606.0, 164.0], ["M9", 606.0, 168.0], ["M9", 606.0, 172.0], ["M9", 606.0, 176.0],
  ["M9", 594.0, 214.0], ["M9", 594.0, 218.0], ["M9", 594.0, 222.0], ["M9", 594.0, 226.0], ["M9", 606.0, 214.0], ["M9", 606.0, 218.0],
  ["M9", 606.0, 222.0], ["M9", 606.0, 226.0], ["M9", 594.0, 264.0], ["M9", 594.0, 268.0], ["M9", 594.0, 272.0], ["M9", 594.0, 276.0],
  ["M9", 606.0, 264.0], ["M9", 606.0, 268.0], ["M9", 606.0, 272.0], ["M9", 606.0, 276.0], ["M9", 594.0, 314.0], ["M9", 594.0, 318.0],
  ["M9", 594.0, 322.0], ["M9", 594.0, 326.0], ["M9", 606.0, 314.0], ["M9", 606.0, 318.0], ["M9", 606.0, 322.0], ["M9", 606.0, 326.0],
  ["M9", 644.0, 14.0], ["M9", 644.0, 18.0], ["M9", 644.0, 22.0], ["M9", 644.0, 26.0], ["M9", 656.0, 14.0], ["M9", 656.0, 18.0],
  ["M9", 656.0, 22.0], ["M9", 656.0, 26.0], ["M9", 644.0, 64.0], ["M9", 644.0, 68.0], ["M9", 644.0, 72.0], ["M9", 644.0, 76.0],
  ["M9", 656.0, 64.0], ["M9", 656.0, 68.0], ["M9", 656.0, 72.0], ["M9", 656.0, 76.0], ["M9", 644.0, 114.0], ["M9", 644.0, 118.0],
  ["M9", 644.0, 122.0], ["M9", 644.0, 126.0], ["M9", 656.0, 114.0], ["M9", 656.0, 118.0], ["M9", 656.0, 122.0], ["M9", 656.0, 126.0],
  ["M9", 644.0, 164.0], ["M9", 644.0, 168.0], ["M9", 644.0, 172.0], ["M9", 644.0, 176.0], ["M9", 656.0, 164.0], ["M9", 656.0, 168.0],
  ["M9", 656.0, 172.0], ["M9", 656.0, 176.0], ["M9", 644.0, 214.0], ["M9", 644.0, 218.0], ["M9", 644.0, 222.0], ["M9", 644.0, 226.0],
  ["M9", 656.0, 214.0], ["M9", 656.0, 218.0], ["M9", 656.0, 222.0], ["M9", 656.0, 226.0], ["M9", 644.0, 264.0], ["M9", 644.0, 268.0],
  ["M9", 644.0, 272.0], ["M9", 644.0, 276.0], ["M9", 656.0, 264.0], ["M9", 656.0, 268.0], ["M9", 656.0, 272.0], ["M9", 656.0, 276.0],
  ["M9", 644.0, 314.0], ["M9", 644.0, 318.0], ["M9", 644.0, 322.0], ["M9", 644.0, 326.0], ["M9", 656.0, 314.0], ["M9", 656.0, 318.0],
  ["M9", 656.0, 322.0], ["M9", 656.0, 326.0], ["M9", 694.0, 14.0], ["M9", 694.0, 18.0], ["M9", 694.0, 22.0], ["M9", 694.0, 26.0],
  ["M9", 706.0, 14.0], ["M9", 706.0, 18.0], ["M9", 706.0, 22.0], ["M9", 706.0, 26.0], ["M9", 694.0, 64.0], ["M9", 694.0, 68.0],
  ["M9", 694.0, 72.0], ["M9", 694.0, 76.0], ["M9", 706.0, 64.0], ["M9", 706.0, 68.0], ["M9", 706.0, 72.0], ["M9", 706.0, 76.0],
  ["M9", 694.0, 114.0], ["M9", 694.0, 118.0], ["M9", 694.0, 122.0], ["M9", 694.0, 126.0], ["M9", 706.0, 114.0], ["M9", 706.0, 118.0],
  ["M9", 706.0, 122.0], ["M9", 706.0, 126.0], ["M9", 694.0, 164.0], ["M9", 694.0, 168.0], ["M9", 694.0, 172.0], ["M9", 694.0, 176.0],
  ["M9", 706.0, 164.0], ["M9", 706.0, 168.0], ["M9", 706.0, 172.0], ["M9", 706.0, 176.0], ["M9", 694.0, 214.0], ["M9", 694.0, 218.0],
  ["M9", 694.0, 222.0], ["M9", 694.0, 226.0], ["M9", 706.0, 214.0], ["M9", 706.0, 218.0], ["M9", 706.0, 222.0], ["M9", 706.0, 226.0],
  ["M9", 694.0, 264.0], ["M9", 694.0, 268.0], ["M9", 694.0, 272.0], ["M9", 694.0, 276.0], ["M9", 706.0, 264.0], ["M9", 706.0, 268.0],
  ["M9", 706.0, 272.0], ["M9", 706.0, 276.0], ["M9", 694.0, 314.0], ["M9", 694.0, 318.0], ["M9", 694.0, 322.0], ["M9", 694.0, 326.0],
  ["M9", 706.0, 314.0], ["M9", 706.0, 318.0], ["M9", 706.0, 322.0], ["M9", 706.0, 326.0], ["M9", 744.0, 14.0], ["M9", 744.0, 18.0],
  ["M9", 744.0, 22.0], ["M9", 744.0, 26.0], ["M9", 756.0, 14.0], ["M9", 756.0, 18.0], ["M9", 756.0, 22.0], ["M9", 756.0, 26.0],
  ["M9", 744.0, 64.0], ["M9", 744.0, 68.0], ["M9", 744.0, 72.0], ["M9", 744.0, 76.0], ["M9", 756.0, 64.0], ["M9", 756.0, 68.0],
  ["M9", 756.0, 72.0], ["M9", 756.0, 76.0], ["M9", 744.0, 114.0], ["M9", 744.0, 118.0], ["M9", 744.0, 122.0], ["M9", 744.0, 126.0],
  ["M9", 756.0, 114.0], ["M9", 756.0, 118.0], ["M9", 756.0, 122.0], ["M9", 756.0, 126.0], ["M9", 744.0, 164.0], ["M9", 744.0, 168.0],
  ["M9", 744.0, 172.0], ["M9", 744.0, 176.0], ["M9", 756.0, 164.0], ["M9", 756.0, 168.0], ["M9", 756.0, 172.0], ["M9", 756.0, 176.0],
  ["M9", 744.0, 214.0], ["M9", 744.0, 218.0], ["M9", 744.0, 222.0], ["M9", 744.0, 226.0], ["M9", 756.0, 214.0], ["M9", 756.0, 218.0],
  ["M9", 756.0, 222.0], ["M9", 756.0, 226.0], ["M9", 744.0, 264.0], ["M9", 744.0, 268.0], ["M9", 744.0, 272.0], ["M9", 744.0, 276.0],
  ["M9", 756.0, 264.0], ["M9", 756.0, 268.0], ["M9", 756.0, 272.0], ["M9", 756.0, 276.0], ["M9", 744.0, 314.0], ["M9", 744.0, 318.0],
  ["M9", 744.0, 322.0], ["M9", 744.0, 326.0], ["M9", 756.0, 314.0], ["M9", 756.0, 318.0], ["M9", 756.0, 322.0], ["M9", 756.0, 326.0],
  ["M9", 794.0, 14.0], ["M9", 794.0, 18.0], ["M9", 794.0, 22.0], ["M9", 794.0, 26.0], ["M9", 806.0, 14.0], ["M9", 806.0, 18.0],
  ["M9", 806.0, 22.0], ["M9", 806.0, 26.0], ["M9", 794.0, 64.0], ["M9", 794.0, 68.0], ["M9", 794.0, 72.0], ["M9", 794.0, 76.0],
  ["M9", 806.0, 64.0], ["M9", 806.0, 68.0], ["M9", 806.0, 72.0], ["M9", 806.0, 76.0], ["M9", 794.0, 114.0], ["M9", 794.0, 118.0],
  ["M9", 794.0, 122.0], ["M9", 794.0, 126.0], ["M9", 806.0, 114.0], ["M9", 806.0, 118.0], ["M9", 806.0, 122.0], ["M9", 806.0, 126.0],
  ["M9", 794.0, 164.0], ["M9", 794.0, 168.0], ["M9", 794.0, 172.0], ["M9", 794.0, 176.0], ["M9", 806.0, 164.0], ["M9", 806.0, 168.0],
  ["M9", 806.0, 172.0], ["M9", 806.0, 176.0], ["M9", 794.0, 214.0], ["M9", 794.0, 218.0], ["M9", 794.0, 222.0], ["M9", 794.0, 226.0],
  ["M9", 806.0, 214.0], ["M9", 806.0, 218.0], ["M9", 806.0, 222.0], ["M9", 806.0, 226.0], ["M9", 794.0, 264.0], ["M9", 794.0, 268.0],
  ["M9", 794.0, 272.0], ["M9", 794.0, 276.0], ["M9", 806.0, 264.0], ["M9", 806.0, 268.0], ["M9", 806.0, 272.0], ["M9", 806.0, 276.0],
  ["M9", 794.0, 314.0], ["M9", 794.0, 318.0], ["M9", 794.0, 322.0], ["M9", 794.0, 326.0], ["M9", 806.0, 314.0], ["M9", 806.0, 318.0],
  ["M9", 806.0, 322.0], ["M9", 806.0, 326.0],
]
# end of bump pads

# lockup latches at the chain heads and where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_head_*", "scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock is low, so that a chain's first flop or a change of clock edge takes the previous bit one phase late"

# scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["scan_head_*"]
modes = ["func", "bist"]
reason = "outside shift scan_en holds every SI pin out of use, so the scan inputs pass no data into the chains; the constraints leave their setup out in func and bist and keep their hold"

# register ring end
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_node.ack_q", "u_regs.u_node.request_n_q"]
reason = "the ring end's request and acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.held_error", "u_regs.u_node.held_rdata"]
reason = "the answer is held from the access until the acknowledge has been seen in the ring domain through its synchronizer, which enables the ring register that takes it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.hold_addr", "u_regs.u_node.hold_wdata", "u_regs.u_node.hold_write"]
reason = "the access is held in the ring domain from before the request falls until the acknowledge returns, and the core side takes it only on the request seen through its synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.reset_q"]
reason = "the core reset asserts asynchronously and releases through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.reset_q"]
reason = "the ring reset asserts asynchronously and releases through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_stage_q"]
reason = "the core reset level is sampled in the ring domain through two-stage synchronizers, which a ring reset leaves running"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_epoch.u_ring_reset_sync.sync_q"]
reason = "the epoch register samples the ring reset level in the core domain through a two-stage synchronizer, to tell a whole-unit reset from a core reset alone"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset.core_stage_q", "u_reset.ring_stage_q"]
reason = "the stage register behind each reset synchronizer sees an assert through the synchronizer's asynchronous clear; on release its input comes from the synchronizer's last stage, already in its own clock domain"

# scan links between the levels
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["u_slice_*.scan_in"]
reason = "scan chain links into the slices, from the last flop of each top segment (which the stitch by location chooses anew with each placement) or from the previous slice: outside shift scan_en is 0, so the slice chain's head latch passes a value that no flop takes; in shift every clock runs from one tester edge"
