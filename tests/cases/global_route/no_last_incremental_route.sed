# a log cut off before the last incremental route of the stage
/congestion_post_recover_power/,$d
