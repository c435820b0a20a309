# Move a load of a net that the change list leaves alone, so that its pins differ from release 2.2's
s/^    - _01217_ ( _21441_ A ) ( _21390_ B ) ( _21388_ Y )/    - _01217_ ( _21390_ B ) ( _21388_ Y )/
