# tie the scan input of one flop in the middle of a slice chain low
/\\u_queue_state\.g_bank\[0\]\.back_word\[38\]\$_SDFF_PP0_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
