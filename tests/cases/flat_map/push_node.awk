# Voltage file with the first row whose instance starts with a prefix (-v prefix=) set to a voltage (-v volts=)
BEGIN { FS = OFS = "," }
NR > 1 && !pushed && index($1, prefix) == 1 { $6 = volts; pushed = 1 }
{ print }
END { if (!pushed) exit 1 }
