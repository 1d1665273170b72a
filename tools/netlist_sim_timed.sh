#!/bin/sh
# Netlist simulation with annotated delays

# Keep the cells' specify blocks, so the SDF named in the file list times them
exec poppy sim --threads "${THREADS:-4}" -f "$1" --top "$2"
