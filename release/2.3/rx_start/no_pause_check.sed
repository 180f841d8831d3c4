# a pause of the word phase no longer stops a running path
s/ || pointer_late || paused);$/ || pointer_late);/
