# one chain fewer than placement stitched
set scan_chains 7
