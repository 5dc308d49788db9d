# Addend gate blind to pairs
s/^\(    \.enable  (update1\) | pair1)/\1)/
