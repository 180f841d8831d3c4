s/\.enable(release_valid || !derandomizer_awake)/.enable(release_valid)/
