# Setup repair after placement

# Repair setup with ideal clocks once the chains are stitched, so that
# placed timing already counts scan, OCV and uncertainty. Hold waits for the
# clock tree.
repair_timing_helper -setup
