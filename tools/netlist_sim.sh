#!/bin/sh
# Netlist simulation from X

# Run the cells without their specify blocks, so every gate switches in zero time
exec poppy sim -nospecify --threads "${THREADS:-4}" -f "$1" --top "$2"
