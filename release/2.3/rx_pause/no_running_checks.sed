# neither a pause nor a stall of the write pointer stops a running path
s/ || pointer_late || paused);$/);/
