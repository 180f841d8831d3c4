# a stall of the write pointer no longer stops a running path
s/ || pointer_late || paused);$/ || paused);/
