# expect: after power-on ID: read 4d420120
# ID.version stays at 1
s/localparam logic \[7:0\]  VERSION = 8'd2;/localparam logic [7:0]  VERSION = 8'd1;/
