# laypnr's repair buffers nets that switching neighbours could flip (RSZ-9970), also without its
# sign-off aim. no limit asks for it, so the cures are off from the tree on. the setting is kept
# in the database for the later steps.
set_signoff_parts -noise_cures 0
