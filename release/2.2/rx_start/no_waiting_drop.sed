# a pause before the start no longer drops the request, so a start can read entries from both sides
# of it
s/^  assign waiting_late = .*$/  assign waiting_late = 1'b0;/
