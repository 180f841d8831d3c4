s/rows_written != 10'(ROWS)) || !buffer_awake)/rows_written != 10'(ROWS)))/
