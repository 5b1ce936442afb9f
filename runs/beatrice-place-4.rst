Top placed from a fresh synthesis
=================================

With the flow of commit cfa0e9c, both levels were built again from synthesis, now with the
platform's technology LEF in synthesis as in the layout, and with the dwell pair of the partition one
grid step lower. The partition's abstract keeps its outline and pins, so the top's floorplan is that of
beatrice-place-3. The top then placed at::

    worst slack max 0.35
    tns max 0.00
    [INFO GRT-9038] Overflow: 20731 tracks on 9294 gcell edges, 2839 edges short of tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Overflow
   * - beatrice-place-3
     - +0.25
     - 0
     - 21,066
   * - Fresh synthesis, commit cfa0e9c
     - +0.35
     - 0
     - 20,731

The overflow still lies in the channel between the partition columns, and its cause is unchanged
(beatrice-place-3). Hold was not judged, since the top has no clock tree yet.
