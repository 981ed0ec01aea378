# Put a digit ahead of every timing value of req_data[0], as a model written with the wrong delays would have them
/^    pin("req_data\[0\]") {$/,/^    }$/s/values("\([0-9]\)/values("1\1/
