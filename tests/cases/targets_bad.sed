# every LVT cell of the top turned SLVT
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /
# the second slice of the upper row moved 14 um east, which widens its west channel past 12 um
/^    - u_slice1 tms_slice + FIXED/s/( [0-9]* \([0-9]*\) )/( 114000 \1 )/
# the second slice of the lower row left unmirrored, its pins facing away from the spine
/^    - u_slice5 tms_slice + FIXED/s/ FS ;/ N ;/
# a dequeue port moved from the east end to the west end
/^    - deq_valid + NET/,/;/s/+ FIXED ( [0-9]* \([0-9]*\) )/+ FIXED ( 96 \1 )/
# a power strap on M6 through the lowest band
0,/^      + ROUTED /s//      + ROUTED M6 288 + SHAPE STRIPE ( 0 8000 ) ( 397872 8000 )\n      NEW /
