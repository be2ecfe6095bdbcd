# stands in for the router's layer setting of the nets into clock-gate inputs,
# and sets nothing, so that the trunk check sees the router's own choice
puts "clock-gate trunks: left to the router's clock layer range"
