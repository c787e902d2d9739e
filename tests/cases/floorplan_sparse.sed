# a floorplan sized for 47% rather than the starting utilization
s/, [0-9.]*% once \([0-9]*\) flops are swapped/, 47.0% once \1 flops are swapped/
