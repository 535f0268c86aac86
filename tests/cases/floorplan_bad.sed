# turn the first frame table so that its pins face away from its pair
0,/fakeram7_256x32 + FIXED ( \([0-9]*\) \([0-9]*\) ) FN/s//fakeram7_256x32 + FIXED ( \1 \2 ) N/
# drop the first M6 band
0,/LAYER M6 RECT/{/LAYER M6 RECT/d}
# move the clock pin off the middle of the spine edge
/^    - core_clk + NET/,/;/s/+ \(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) )/+ \1 ( 2000 \2 )/
