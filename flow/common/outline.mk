# Block plan for both levels

# Top strip east of the partitions: band, two macros on end, their common
# channel and the east margin
export PCE_TOP_STRIP = 600
# Gap between the partitions and the strip
export PCE_STRIP_GAP = 40
# Channel between stacked partitions
export PCE_PARTITION_CHANNEL = 40
# Block margins west of the partitions and at the north and south edges
export PCE_WEST_MARGIN = 10
export PCE_EDGE_MARGIN = 20
