/^\*D_NET/ {
  nets++
  inside = 1
  keep = (nets % 2 == 0)
}
!inside || keep {
  print
}
/^\*END/ {
  inside = 0
}
