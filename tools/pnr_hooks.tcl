# the tree builder spends skew on data paths unless it is bounded, and port skew must stay within 30 ps
set cts_options {-max_skew 25}

# extraction reaches the timer only when asked; otherwise timing stays on the estimates
set extract_options {-for_timing}

# hold repair pads only the ends that miss its margin; by default it also pads ends that meet it
set hold_repair_options {-hold_missed_only}
