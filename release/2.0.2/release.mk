# release 2.0.2: release 2.0.1's layout, netlists and bench, handed off on the kit's own parasitics
R202 := build/release-2.0.2

# the hand-off of this release is held to the digests of its committed list
R202_HANDOFF_DIGESTS := release/2.0.2/handoff.sha256
