# Outline sized above the partition's utilization limit

set utilization 0.62
