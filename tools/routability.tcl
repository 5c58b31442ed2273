# laypnr's own routability verdict on the placement, for the congestion map
check_routability -congestion_iterations $groute_rounds
