# Voltage file without the rows of one copy (-v copy=u_partition2)
BEGIN { FS = "," }
index($1, copy "/") == 1 { dropped++; next }
{ print }
END { if (dropped == 0) exit 1 }
