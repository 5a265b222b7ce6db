# Band sized above the specification's utilization
set utilization 0.60
