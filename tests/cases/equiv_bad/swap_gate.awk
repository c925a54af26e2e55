# The AND gate that drives the port hresp becomes an OR gate with the same pins. Each instance is read whole,
# from its cell name to ");", before it is printed.

statement == "" && !/^ [A-Za-z0-9_]+ .*\(/ {
  print
  next
}

{
  statement = statement == "" ? $0 : statement "\n" $0
}

/\);$/ {
  if (statement ~ /\.Y\(hresp\)/ && sub(/^ AND2x/, " OR2x", statement)) {
    swapped++
  }
  print statement
  statement = ""
}

END {
  exit swapped != 1
}
